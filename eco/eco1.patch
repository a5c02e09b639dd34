--- a/rtl/req_xbar.sv
+++ b/rtl/req_xbar.sv
@@ -17,6 +17,7 @@
   output logic [N_WALKERS-1:0] walker_grant,
 
   input  logic [N_BANKS-1:0]   write_request,
+  input  logic                 write_overdue,
   output logic [N_BANKS-1:0]   write_grant,
 
   output logic [N_BANKS-1:0]   bank_read,
@@ -25,9 +26,6 @@
   output node_ctx_t            bank_ctx [N_BANKS]
 );
 
-  // write term, one per bank
-  assign write_grant = write_request;
-
   // age order
   // older[i][j] is high while walker i is older than walker j. Only the
   // pairs i < j are flops, the lower triangle is their inverse.
@@ -77,6 +75,22 @@
     end
   end
 
+  // write term, one per bank
+  // A write takes its bank only when no walker asks for it, or once it is
+  // overdue. At most one write is pending, so a single OR over the walkers
+  // that want its bank serves all 16 grants.
+  logic [N_WALKERS-1:0] write_conflict;
+  logic                 write_yields;
+
+  always_comb begin
+    for (int w = 0; w < N_WALKERS; w++) begin
+      write_conflict[w] = |(target[w] & write_request);
+    end
+  end
+
+  assign write_yields = (|write_conflict) & ~write_overdue;
+  assign write_grant = write_request & {N_BANKS{~write_yields}};
+
   // bank conflicts
   logic [N_WALKERS-1:0] same_bank [N_WALKERS];
 
@@ -105,7 +119,7 @@
       for (int v = 0; v < N_WALKERS; v++) begin
         blocked_by_older[w] |= same_bank[v][w] & older[v][w];
       end
-      blocked_by_write[w] = |(target[w] & write_grant);
+      blocked_by_write[w] = write_conflict[w] & ~write_yields;
     end
   end
 
--- a/rtl/result_fetch.sv
+++ b/rtl/result_fetch.sv
@@ -21,6 +21,7 @@
   output logic [N_SLOTS-1:0]  slot_free,
 
   input  logic [N_RBANKS-1:0] write_request,
+  input  logic                write_overdue,
   output logic [N_RBANKS-1:0] write_grant,
   input  logic [7:0]          write_row,
   input  logic [127:0]        write_data,
@@ -227,8 +228,12 @@
     logic       read_destination;
     logic [7:0] read_row;
 
-    // a pending write takes the bank ahead of every read
-    assign write_grant[k] = write_request[k];
+    // a pending write takes the bank only when no read is pending for it, or
+    // once it is overdue
+    logic read_requested;
+
+    assign read_requested = (source_pending & (source_bank == k)) | (destination_pending & (destination_bank == k));
+    assign write_grant[k] = write_request[k] & (~read_requested | write_overdue);
 
     assign read_source = source_go & (source_bank == k);
     assign read_destination = destination_alone & (destination_bank == k);
--- a/rtl/teulon_urpf.sv
+++ b/rtl/teulon_urpf.sv
@@ -136,6 +136,7 @@
   // update port
   logic [N_TARGETS-1:0] write_request;
   logic [N_TARGETS-1:0] write_grant;
+  logic                 write_overdue;
   logic [7:0]           write_row;
   logic [127:0]         write_data;
   logic                 upd_refused;
@@ -150,6 +151,7 @@
     .upd_data      (upd_data),
     .write_request (write_request),
     .write_grant   (write_grant),
+    .write_overdue (write_overdue),
     .write_row     (write_row),
     .write_data    (write_data),
     .slot_busy     (slot_busy),
@@ -172,6 +174,7 @@
     .walker_raise     (walker_raise),
     .walker_grant     (walker_grant),
     .write_request    (write_request[N_BANKS-1:0]),
+    .write_overdue    (write_overdue),
     .write_grant      (write_grant[N_BANKS-1:0]),
     .bank_read        (bank_read),
     .bank_row         (bank_row),
@@ -222,6 +225,7 @@
     .slot_refused     (slot_refused),
     .slot_free        (slot_free),
     .write_request    (write_request[N_TARGETS-1:N_BANKS]),
+    .write_overdue    (write_overdue),
     .write_grant      (write_grant[N_TARGETS-1:N_BANKS]),
     .write_row        (write_row),
     .write_data       (write_data),
@@ -237,6 +241,7 @@
   logic [7:0] mode_read_index;
   logic [1:0] mode_read_value;
   logic       default_pass;
+  logic       result_valid;
 
   verdict #(.RESULT_CREDITS(RESULT_CREDITS)) u_verdict (
     .clk              (clk),
@@ -252,12 +257,17 @@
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
@@ -17,6 +17,7 @@
 
   output logic [N_TARGETS-1:0] write_request,
   input  logic [N_TARGETS-1:0] write_grant,
+  output logic                 write_overdue,
   output logic [7:0]           write_row,
   output logic [127:0]         write_data,
 
@@ -106,4 +107,23 @@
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
+  assign write_overdue = write_wait == 4'd15;
+
 endmodule
