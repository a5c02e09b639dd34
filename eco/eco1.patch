--- a/rtl/result_fetch.sv
+++ b/rtl/result_fetch.sv
@@ -22,6 +22,7 @@
 
   input  logic [N_RBANKS-1:0] write_request,
   output logic [N_RBANKS-1:0] write_grant,
+  input  logic [N_RBANKS-1:0] write_hold,
   input  logic [7:0]          write_row,
   input  logic [127:0]        write_data,
 
@@ -194,8 +195,8 @@
   assign same_bank = source_bank == destination_bank;
   assign same_word = read_source_word == read_destination_word;
 
-  assign source_go = source_pending & ~write_grant[source_bank];
-  assign destination_alone = destination_pending & ~(source_pending & same_bank) & ~write_grant[destination_bank];
+  assign source_go = source_pending & ~write_hold[source_bank];
+  assign destination_alone = destination_pending & ~(source_pending & same_bank) & ~write_hold[destination_bank];
   assign destination_done = destination_alone | (destination_pending & source_pending & same_word & source_go);
 
   assign source_pending_next = source_pending & ~source_go;
@@ -227,8 +228,8 @@
     logic       read_destination;
     logic [7:0] read_row;
 
-    // a pending write takes the bank ahead of every read
-    assign write_grant[k] = write_request[k];
+    // a pending write takes the bank in a cycle in which no read takes it
+    assign write_grant[k] = write_request[k] & ~(read_source | read_destination);
 
     assign read_source = source_go & (source_bank == k);
     assign read_destination = destination_alone & (destination_bank == k);
--- a/rtl/teulon_urpf.sv
+++ b/rtl/teulon_urpf.sv
@@ -139,6 +139,7 @@
   // update port
   logic [N_TARGETS-1:0] write_request;
   logic [N_TARGETS-1:0] write_grant;
+  logic [N_TARGETS-1:0] write_hold;
   logic [7:0]           write_row;
   logic [127:0]         write_data;
   logic                 upd_refused;
@@ -153,6 +154,7 @@
     .upd_data      (upd_data),
     .write_request (write_request),
     .write_grant   (write_grant),
+    .write_hold    (write_hold),
     .write_row     (write_row),
     .write_data    (write_data),
     .slot_busy     (slot_busy),
@@ -174,14 +176,20 @@
     .walker_req       (walker_req),
     .walker_raise     (walker_raise),
     .walker_grant     (walker_grant),
-    .write_request    (write_request[N_BANKS-1:0]),
-    .write_grant      (write_grant[N_BANKS-1:0]),
+    // The crossbar's write term holds lookups back, so it takes the hold.
+    // Its grant output, a copy of that input, is not used.
+    .write_request    (write_hold[N_BANKS-1:0]),
+    .write_grant      (),
     .bank_read        (bank_read),
     .bank_row         (bank_row),
     .bank_walker      (bank_walker),
     .bank_ctx         (bank_ctx)
   );
 
+  // A pending write takes its node bank in a cycle in which no walker reads
+  // it.
+  assign write_grant[N_BANKS-1:0] = write_request[N_BANKS-1:0] & ~bank_read;
+
   // node banks
   node_rsp_t bank_rsp [N_BANKS];
 
@@ -226,6 +234,7 @@
     .slot_free        (slot_free),
     .write_request    (write_request[N_TARGETS-1:N_BANKS]),
     .write_grant      (write_grant[N_TARGETS-1:N_BANKS]),
+    .write_hold       (write_hold[N_TARGETS-1:N_BANKS]),
     .write_row        (write_row),
     .write_data       (write_data),
     .queue_free       (queue_free),
--- a/rtl/upd_port.sv
+++ b/rtl/upd_port.sv
@@ -17,6 +17,7 @@
 
   output logic [N_TARGETS-1:0] write_request,
   input  logic [N_TARGETS-1:0] write_grant,
+  output logic [N_TARGETS-1:0] write_hold,
   output logic [7:0]           write_row,
   output logic [127:0]         write_data,
 
@@ -106,4 +107,28 @@
   assign write_request = rst ? '0 : write_pending;
   assign refused = refused_pending & ~rst;
 
+  // write wait
+  // Lookups keep a bank while a write waits for it, and the write is forced
+  // through in its 16th cycle. It is always granted then, so the count never
+  // wraps. The flops are enabled at D and not by a clock gate, so that the ECO
+  // adds no gated branch to the clock tree.
+  logic [3:0] write_wait;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      write_wait <= '0;
+    end else if ((write_pending != '0) & ~write_done) begin
+      write_wait <= write_wait + 4'd1;
+    end else begin
+      write_wait <= '0;
+    end
+  end
+
+  // lookup hold
+  // In its 16th cycle of waiting the write holds lookups off its bank, and
+  // the bank's grant, which needs no read of the bank in the cycle, goes to
+  // it. Before that, lookups are never held back, and a read of the bank
+  // keeps the write waiting. The hold comes from registers alone.
+  assign write_hold = write_request & {N_TARGETS{write_wait == 4'd15}};
+
 endmodule
