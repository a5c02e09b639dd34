--- a/rtl/core_regs.sv
+++ b/rtl/core_regs.sv
@@ -44,6 +44,7 @@
   localparam logic [11:0] ADDRESS_REQ_REFUSED = 12'h00C;
   localparam logic [11:0] ADDRESS_UPD_REFUSED = 12'h010;
   localparam logic [11:0] ADDRESS_CONTROL = 12'h014;
+  localparam logic [11:0] ADDRESS_DEFAULT_PASS = 12'h018;
 
   // request toggle
   logic request_synced;
@@ -74,6 +75,7 @@
   logic is_req_refused;
   logic is_upd_refused;
   logic is_control;
+  logic is_default_pass;
   logic is_mode;
   logic mapped;
   logic mode_reserved;
@@ -85,8 +87,9 @@
   assign is_req_refused = cross_address == ADDRESS_REQ_REFUSED;
   assign is_upd_refused = cross_address == ADDRESS_UPD_REFUSED;
   assign is_control = cross_address == ADDRESS_CONTROL;
+  assign is_default_pass = cross_address == ADDRESS_DEFAULT_PASS;
   assign is_mode = (cross_address[11:10] == 2'b01) & (cross_address[1:0] == 2'b00);
-  assign mapped = is_id | is_config | is_status | is_req_refused | is_upd_refused | is_control | is_mode;
+  assign mapped = is_id | is_config | is_status | is_req_refused | is_upd_refused | is_control | is_default_pass | is_mode;
   assign mode_reserved = cross_write & is_mode & (cross_wdata[1:0] == 2'd3);
   assign error = rst | ~mapped | mode_reserved;
 
@@ -169,6 +172,31 @@
     end
   end
 
+  // default passes
+  // The flops are enabled at D and not by a clock gate, so that the ECO adds
+  // no gated branch to the clock tree. A pass in the cycle of a clearing write
+  // counts after the clear.
+  logic       default_pass_clear;
+  logic       default_pass_seen;
+  logic [7:0] default_pass_count;
+
+  assign default_pass_clear = write_ok & is_default_pass;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      default_pass_seen <= 1'b0;
+      default_pass_count <= '0;
+    end else if (default_pass_clear) begin
+      default_pass_seen <= default_pass;
+      default_pass_count <= {7'd0, default_pass};
+    end else if (default_pass) begin
+      default_pass_seen <= 1'b1;
+      if (default_pass_count != 8'hFF) begin
+        default_pass_count <= default_pass_count + 8'd1;
+      end
+    end
+  end
+
   // read mux
   // Every register keeps its fields in bits 15:0. The upper half is only ever
   // the ID register's constant, so one flag crosses for it instead of sixteen
@@ -207,6 +235,9 @@
     if (is_control) begin
       read_data[0] = lookup_enable;
     end
+    if (is_default_pass) begin
+      read_data[8:0] = {default_pass_seen, default_pass_count};
+    end
     if (is_mode) begin
       read_data[1:0] = mode_read_value;
     end
