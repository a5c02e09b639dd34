--- a/rtl/req_xbar.sv
+++ b/rtl/req_xbar.sv
@@ -16,8 +16,9 @@
   input  logic [N_WALKERS-1:0] walker_raise,
   output logic [N_WALKERS-1:0] walker_grant,
 
-  input  logic [N_BANKS-1:0]   write_request,
-  output logic [N_BANKS-1:0]   write_grant,
+  input  logic [3:0]           write_bank,
+  input  logic [N_BANKS-1:0]   write_grant,
+  output logic                 lookup_request,
 
   output logic [N_BANKS-1:0]   bank_read,
   output logic [7:0]           bank_row [N_BANKS],
@@ -25,9 +26,6 @@
   output node_ctx_t            bank_ctx [N_BANKS]
 );
 
-  // write term, one per bank
-  assign write_grant = write_request;
-
   // age order
   // older[i][j] is high while walker i is older than walker j. Only the
   // pairs i < j are flops, the lower triangle is their inverse.
@@ -68,6 +66,17 @@
     assign request_ctx[w] = request.ctx;
   end
 
+  // walkers on the bank of the pending write
+  logic [N_WALKERS-1:0] write_bank_wanted;
+
+  always_comb begin
+    for (int w = 0; w < N_WALKERS; w++) begin
+      write_bank_wanted[w] = walker_req_valid[w] & (request_bank[w] == write_bank);
+    end
+  end
+
+  assign lookup_request = |write_bank_wanted;
+
   // target bank, one-hot
   logic [N_BANKS-1:0] target [N_WALKERS];
 
--- a/rtl/result_fetch.sv
+++ b/rtl/result_fetch.sv
@@ -20,8 +20,10 @@
   input  logic [N_SLOTS-1:0]  slot_refused,
   output logic [N_SLOTS-1:0]  slot_free,
 
-  input  logic [N_RBANKS-1:0] write_request,
-  output logic [N_RBANKS-1:0] write_grant,
+  input  logic [1:0]          write_bank,
+  input  logic [N_RBANKS-1:0] write_grant,
+  input  logic [N_RBANKS-1:0] write_hold,
+  output logic                lookup_request,
   input  logic [7:0]          write_row,
   input  logic [127:0]        write_data,
 
@@ -193,9 +195,11 @@
   assign destination_bank = read_destination_word[1:0];
   assign same_bank = source_bank == destination_bank;
   assign same_word = read_source_word == read_destination_word;
+  assign lookup_request = (source_pending & (source_bank == write_bank))
+                          | (destination_pending & (destination_bank == write_bank));
 
-  assign source_go = source_pending & ~write_grant[source_bank];
-  assign destination_alone = destination_pending & ~(source_pending & same_bank) & ~write_grant[destination_bank];
+  assign source_go = source_pending & ~write_hold[source_bank];
+  assign destination_alone = destination_pending & ~(source_pending & same_bank) & ~write_hold[destination_bank];
   assign destination_done = destination_alone | (destination_pending & source_pending & same_word & source_go);
 
   assign source_pending_next = source_pending & ~source_go;
@@ -227,9 +231,6 @@
     logic       read_destination;
     logic [7:0] read_row;
 
-    // a pending write takes the bank ahead of every read
-    assign write_grant[k] = write_request[k];
-
     assign read_source = source_go & (source_bank == k);
     assign read_destination = destination_alone & (destination_bank == k);
     assign read_row = read_source ? read_source_word[9:2] : read_destination_word[9:2];
--- a/rtl/teulon_urpf.sv
+++ b/rtl/teulon_urpf.sv
@@ -134,28 +134,34 @@
   end
 
   // update port
-  logic [N_TARGETS-1:0] write_request;
   logic [N_TARGETS-1:0] write_grant;
+  logic [N_TARGETS-1:0] write_hold;
+  logic [3:0]           write_bank;
+  logic                 node_lookup_request;
+  logic                 result_lookup_request;
   logic [7:0]           write_row;
   logic [127:0]         write_data;
   logic                 upd_refused;
   logic                 upd_held;
 
   upd_port #(.N_SLOTS(N_SLOTS)) u_upd_port (
-    .clk           (clk),
-    .rst           (core_rst),
-    .scan_en       (scan_en),
-    .upd_valid     (upd_valid),
-    .upd_ready     (upd_ready),
-    .upd_data      (upd_data),
-    .write_request (write_request),
-    .write_grant   (write_grant),
-    .write_row     (write_row),
-    .write_data    (write_data),
-    .slot_busy     (slot_busy),
-    .slot_free     (slot_free),
-    .refused       (upd_refused),
-    .held          (upd_held)
+    .clk                   (clk),
+    .rst                   (core_rst),
+    .scan_en               (scan_en),
+    .upd_valid             (upd_valid),
+    .upd_ready             (upd_ready),
+    .upd_data              (upd_data),
+    .write_grant           (write_grant),
+    .write_hold            (write_hold),
+    .write_bank            (write_bank),
+    .node_lookup_request   (node_lookup_request),
+    .result_lookup_request (result_lookup_request),
+    .write_row             (write_row),
+    .write_data            (write_data),
+    .slot_busy             (slot_busy),
+    .slot_free             (slot_free),
+    .refused               (upd_refused),
+    .held                  (upd_held)
   );
 
   // request crossbar
@@ -171,8 +177,10 @@
     .walker_req       (walker_req),
     .walker_raise     (walker_raise),
     .walker_grant     (walker_grant),
-    .write_request    (write_request[N_BANKS-1:0]),
-    .write_grant      (write_grant[N_BANKS-1:0]),
+    .write_bank       (write_bank),
+    // The crossbar's write term holds lookups back, so it takes the hold.
+    .write_grant      (write_hold[N_BANKS-1:0]),
+    .lookup_request   (node_lookup_request),
     .bank_read        (bank_read),
     .bank_row         (bank_row),
     .bank_walker      (bank_walker),
@@ -221,8 +229,10 @@
     .slot_mode        (slot_mode),
     .slot_refused     (slot_refused),
     .slot_free        (slot_free),
-    .write_request    (write_request[N_TARGETS-1:N_BANKS]),
+    .write_bank       (write_bank[1:0]),
     .write_grant      (write_grant[N_TARGETS-1:N_BANKS]),
+    .write_hold       (write_hold[N_TARGETS-1:N_BANKS]),
+    .lookup_request   (result_lookup_request),
     .write_row        (write_row),
     .write_data       (write_data),
     .queue_free       (queue_free),
@@ -237,6 +247,7 @@
   logic [7:0] mode_read_index;
   logic [1:0] mode_read_value;
   logic       default_pass;
+  logic       result_valid;
 
   verdict #(.RESULT_CREDITS(RESULT_CREDITS)) u_verdict (
     .clk              (clk),
@@ -252,12 +263,17 @@
     .mode_write_value (mode_write_value),
     .mode_read_index  (mode_read_index),
     .mode_read_value  (mode_read_value),
-    .res_valid        (res_valid),
+    .res_valid        (result_valid),
     .res_data         (res_data),
     .res_credit       (res_credit),
     .default_pass     (default_pass)
   );
 
+  // The result flop still holds its last send in the first cycle of a core
+  // reset, so res_valid is gated with the reset here, as the ready ports are.
+  // The gate sits at the top so that the flop keeps its name in the layout.
+  assign res_valid = result_valid & ~core_rst;
+
   // register crossing
   logic        cross_request;
   logic [11:0] cross_address;
--- a/rtl/upd_port.sv
+++ b/rtl/upd_port.sv
@@ -1,7 +1,8 @@
-// Update port. One update is held at a time. A write raises the request of
-// its bank from the edge of the transfer and leaves when the bank grants it.
-// A fence keeps the set of slots that were busy at its transfer and leaves
-// once each of them has been freed. A refused update stays for one cycle.
+// Update port. One update is held at a time. A write asks for its bank from
+// the edge of the transfer and is granted once no lookup asks for that bank,
+// or in its 16th cycle of waiting. A fence keeps the set of slots that were
+// busy at its transfer and leaves once each of them has been freed. A refused
+// update stays for one cycle.
 module upd_port
   import teulon_pkg::*;
 #(
@@ -15,8 +16,11 @@
   output logic                 upd_ready,
   input  logic [143:0]         upd_data,
 
-  output logic [N_TARGETS-1:0] write_request,
-  input  logic [N_TARGETS-1:0] write_grant,
+  output logic [N_TARGETS-1:0] write_grant,
+  output logic [N_TARGETS-1:0] write_hold,
+  output logic [3:0]           write_bank,
+  input  logic                 node_lookup_request,
+  input  logic                 result_lookup_request,
   output logic [7:0]           write_row,
   output logic [127:0]         write_data,
 
@@ -71,6 +75,7 @@
 
   // held update state
   logic [N_TARGETS-1:0] write_pending;
+  logic [N_TARGETS-1:0] write_request;
   logic                 fence_pending;
   logic [N_SLOTS-1:0]   fence_mask;
   logic                 refused_pending;
@@ -106,4 +111,52 @@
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
+  // write grant
+  // At most one write is pending, so the crossbar and result fetch compare
+  // their requests with the bank of that write (the low four bits of its
+  // target) and each return one bit, which gates nothing while the write goes
+  // to the other kind of bank. We form the grants here and not in the
+  // crossbar, so that synthesis cannot fold the term into the walker grants
+  // and the ECO keeps the crossbar logic of the base layout. The bank is
+  // loaded with the transfer, enabled at D, to keep an encoder out of the
+  // grant path.
+  logic write_overdue;
+
+  always_ff @(posedge clk) begin
+    if (transfer) begin
+      write_bank <= target[3:0];
+    end
+  end
+
+  assign write_overdue = write_wait == 4'd15;
+  assign write_grant[N_BANKS-1:0] = write_request[N_BANKS-1:0] & {N_BANKS{~node_lookup_request | write_overdue}};
+  assign write_grant[N_TARGETS-1:N_BANKS] = write_request[N_TARGETS-1:N_BANKS]
+                                            & {N_RBANKS{~result_lookup_request | write_overdue}};
+
+  // lookup hold
+  // Lookups are kept off a bank only by an overdue write. The pending
+  // write's bank is always the one in write_bank, so a write granted before
+  // its 16th cycle has no lookup asking for its bank, and holding lookups
+  // back with the grant would change nothing. The hold comes from registers
+  // alone, so the lookup grants don't wait for the request compare, which
+  // would otherwise lie on the crossbar's path to the SRAM address.
+  assign write_hold = write_request & {N_TARGETS{write_overdue}};
+
 endmodule
