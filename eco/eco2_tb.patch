--- a/tb/tb_teulon_urpf.sv
+++ b/tb/tb_teulon_urpf.sv
@@ -66,6 +66,7 @@
   localparam logic [11:0] ADDR_REQ_REFUSED = 12'h00C;
   localparam logic [11:0] ADDR_UPD_REFUSED = 12'h010;
   localparam logic [11:0] ADDR_CONTROL     = 12'h014;
+  localparam logic [11:0] ADDR_DEFAULT_PASS = 12'h018;
   localparam logic [11:0] ADDR_MODE        = 12'h400;
 
   // update ops
@@ -128,6 +129,12 @@
   int req_refused_model;
   int upd_refused_model;
 
+  // Default passes: those that every candidate of a result makes one, counted as
+  // res_valid rises, and those that some candidate of a request may make one,
+  // counted at its transfer. A register read lies between the two.
+  int default_passes_sent;
+  int default_passes_possible;
+
   // scoreboard, indexed by tag
   int          tag_state [256];
   bit          tag_refused [256];
@@ -440,6 +447,8 @@
     end
     req_refused_model = 0;
     upd_refused_model = 0;
+    default_passes_sent = 0;
+    default_passes_possible = 0;
     credit_owed = 0;
     update_previous = 1'b0;
     update_was_fence = 1'b0;
@@ -487,6 +496,28 @@
     end
     if (tag_walker[tag])
       add_walk_candidates(tag);
+    if (default_pass_count(tag) != 0)
+      default_passes_possible++;
+  endfunction
+
+  // Default pass of one mode and source candidate, as the verdict unit forms it.
+  function automatic bit is_default_pass(input int mode, input bit refused,
+                                         input logic [22:0] source);
+    return !refused && mode == 2 && source[22] && source[21] && source[20:0] != 21'd0;
+  endfunction
+
+  function automatic int default_pass_count(input int tag);
+    int passes = 0;
+    int cases = 0;
+    for (int mode = 0; mode < 3; mode++)
+      if (tag_modes[tag][mode])
+        for (int s = 0; s < source_candidates[tag]; s++) begin
+          cases++;
+          passes += int'(is_default_pass(mode, tag_refused[tag], source_candidate[tag][s]));
+        end
+    if (tag_overflow[tag])
+      return cases == passes ? -2 : -1;
+    return passes == 0 ? 0 : passes == cases ? 2 : 1;
   endfunction
 
   function automatic void record_update(input logic [143:0] data);
@@ -575,6 +606,8 @@
       race_source.push_back(source_candidate[tag][0]);
       race_destination.push_back(destination_candidate[tag][0]);
     end
+    if (default_pass_count(tag) == 2)
+      default_passes_sent++;
     latency_of[tag_sequence[tag] % SEQUENCE_SPAN] = cycle - tag_sent_cycle[tag];
     tag_state[tag] = TAG_FREE;
     outstanding--;
@@ -2074,8 +2107,11 @@
     apb_expect(ADDR_STATUS, 32'd0, "STATUS after a write");
 
     // errors
-    apb_expect_error(1'b0, 12'h018, 32'd0, "read of 0x018");
-    apb_expect_error(1'b1, 12'h018, 32'd0, "write of 0x018");
+    apb_expect(ADDR_DEFAULT_PASS, 32'd0, "DEFAULT_PASS");
+    apb_write(ADDR_DEFAULT_PASS, 32'hFFFF_FFFF);
+    apb_expect(ADDR_DEFAULT_PASS, 32'd0, "DEFAULT_PASS after a write");
+    apb_expect_error(1'b0, 12'h01C, 32'd0, "read of 0x01C");
+    apb_expect_error(1'b1, 12'h01C, 32'd0, "write of 0x01C");
     apb_expect_error(1'b1, 12'h016, 32'd1, "unaligned write of CONTROL");
     apb_expect_error(1'b0, 12'h3FC, 32'd0, "read of 0x3FC");
     apb_expect_error(1'b0, 12'h800, 32'd0, "read of 0x800");
@@ -2895,10 +2931,158 @@
       "result_reset":   test_result_reset();
       "apb_read_reset": test_apb_read_reset();
       "update_yield":   test_update_yield();
+      "default_pass":   test_default_pass();
       default:          fail({"unknown test ", name});
     endcase
   endtask
 
+  // Root word 350 (bank 14) holds root entries 1400 to 1403 (87.128.0.0/10):
+  //   1400  the default route, adjacency 0x0D0001 in lane 0 of result word 710
+  //   1401  a /12 with the same adjacency, in lane 1
+  //   1402  the default route with the null adjacency, in lane 2
+  //   1403  the default route and a child node at 2062, whose only prefix is the /16
+  //         of stride values 0 and 1, adjacency 0x0D0002 in result word 711
+  // Root word 351 is empty, so its keys have no result.
+  localparam int DEFAULT_ROOT = 1400;
+
+  task automatic load_default_routes();
+    logic [127:0] root_word = '0;
+    logic [127:0] node_word = '0;
+    root_word[31:0] = {4'd0, 1'b1, 1'b1, 10'd710, 3'd0, 1'b0, 12'd0};
+    root_word[63:32] = {4'd0, 1'b0, 1'b1, 10'd710, 3'd1, 1'b0, 12'd0};
+    root_word[95:64] = {4'd0, 1'b1, 1'b1, 10'd710, 3'd2, 1'b0, 12'd0};
+    root_word[127:96] = {4'd0, 1'b1, 1'b1, 10'd710, 3'd0, 1'b1, 12'd2062};
+    node_word[15] = 1'b1;
+    node_word[87:75] = {10'd711, 3'd0};
+    write_node(350, root_word);
+    write_node(351, 128'd0);
+    write_node(2062, node_word);
+    write_result(710, {86'd0, 21'd0, 21'h0D0001, 21'h0D0001});
+    write_result(711, 128'h0D0002);
+  endtask
+
+  // Key of root entry DEFAULT_ROOT + entry, or of the empty root word for entry 4.
+  // Below entry 3, a first stride value of 0 ends on the child's /16 and 2 does not.
+  function automatic logic [31:0] default_key(input int entry, input int value);
+    return {12'(DEFAULT_ROOT + entry), 5'(value), 15'($urandom)};
+  endfunction
+
+  function automatic logic [255:0] default_record(input logic [31:0] source,
+                                                  input logic [31:0] destination);
+    logic [255:0] record = '0;
+    record[255:224] = source;
+    record[191:160] = destination;
+    return record;
+  endfunction
+
+  // Interfaces 2, 1 and 3 are in modes 2, 1 and 0.
+  task automatic send_default(input int entry, input int value, input int destination,
+                              input int ingress);
+    send_request(default_record(default_key(entry, value), default_key(destination, 1)),
+                 ingress, 11'd0, 1'b1);
+  endtask
+
+  task automatic expect_default_pass(input int passes, input string name);
+    logic [31:0] expected = passes == 0 ? 32'd0 : 32'h100 | 32'(passes > 255 ? 255 : passes);
+    apb_expect(ADDR_DEFAULT_PASS, expected, name);
+  endtask
+
+  task automatic test_default_pass();
+    logic [31:0] rdata;
+    int          received;
+    apb_expect(ADDR_DEFAULT_PASS, 32'd0, "DEFAULT_PASS at reset");
+    for (int i = 0; i < 256; i++)
+      mode_file[i] = 4'd1;
+    mode_file[2] = 4'd2;
+    mode_file[3] = 4'd0;
+    load_default_routes();
+    restore_modes();
+    apb_write(ADDR_CONTROL, 32'd1);
+
+    // passes that are not default passes
+    send_default(1, 0, 1, 2);
+    send_default(3, 0, 1, 2);
+    send_default(2, 0, 1, 2);
+    send_default(4, 0, 1, 2);
+    send_default(0, 0, 1, 1);
+    send_default(3, 2, 1, 1);
+    send_default(0, 0, 1, 3);
+    send_request(default_record(default_key(0, 0), default_key(1, 0)), 2, 11'h100, 1'b1);
+    drain(2000);
+    expect_default_pass(0, "DEFAULT_PASS after checks that passed without a default pass");
+    if (default_passes_possible != 0)
+      fail("bench counted a default pass among the checks without one");
+
+    // forward, dst_null and dst_miss, and a default route reached after a node read
+    send_default(0, 0, 1, 2);
+    send_default(0, 0, 2, 2);
+    send_default(0, 0, 4, 2);
+    send_default(3, 2, 1, 2);
+    drain(2000);
+    expect_default_pass(4, "DEFAULT_PASS after four default passes");
+    apb_write(ADDR_DEFAULT_PASS, 32'hFFFF_FFFF);
+    expect_default_pass(0, "DEFAULT_PASS after a clear");
+
+    // A result that waits for a credit in the output queue has been counted.
+    credit_release = 0;
+    for (int i = 0; i < result_credits; i++)
+      send_default(1, 0, 1, 2);
+    send_default(0, 0, 1, 2);
+    wait_cycles(60);
+    received = results_received;
+    expect_default_pass(1, "DEFAULT_PASS with the pass waiting for a credit");
+    if (results_received != received || outstanding != 1)
+      fail($sformatf("%0d lookups outstanding while the last result waits for a credit",
+                     outstanding));
+    credit_release = -1;
+    drain(2000);
+    expect_default_pass(1, "DEFAULT_PASS after the waiting pass left");
+
+    // reads while default passes stream in
+    apb_write(ADDR_DEFAULT_PASS, 32'd0);
+    default_passes_sent = 0;
+    default_passes_possible = 0;
+    fork
+      for (int i = 0; i < 120; i++)
+        send_default(i % 3 == 2 ? 1 : 0, 0, 1 + i % 2, 2);
+      for (int k = 0; k < 3; k++) begin
+        int low;
+        wait_cycles(25);
+        low = default_passes_sent;
+        apb_read(ADDR_DEFAULT_PASS, rdata);
+        if (rdata[8] !== (low > 0 || rdata[7:0] > 0) || int'(rdata[7:0]) < low ||
+            int'(rdata[7:0]) > default_passes_possible || rdata[31:9] != 0)
+          fail($sformatf("DEFAULT_PASS reads %h with %0d to %0d default passes", rdata, low,
+                         default_passes_possible));
+      end
+    join
+    drain(2000);
+    expect_default_pass(80, "DEFAULT_PASS after 80 default passes in traffic");
+
+    // saturation
+    for (int i = 0; i < 174; i++)
+      send_default(0, 0, 1, 2);
+    drain(2000);
+    expect_default_pass(254, "DEFAULT_PASS after 254 default passes");
+    for (int i = 0; i < 46; i++)
+      send_default(0, i % 2, 1, 2);
+    drain(2000);
+    expect_default_pass(300, "DEFAULT_PASS after 300 default passes");
+
+    // each reset alone, with a read in its first pclk cycle
+    pulse_apb_reset();
+    apb_start_now = 1'b1;
+    expect_default_pass(300, "DEFAULT_PASS in the first pclk cycle after an APB reset");
+    pulse_core_reset(4);
+    wait_core_out_of_reset();
+    apb_start_now = 1'b1;
+    expect_default_pass(0, "DEFAULT_PASS in the first pclk cycle after a core reset");
+    restore_after_core_reset();
+    send_default(0, 0, 1, 2);
+    drain(2000);
+    expect_default_pass(1, "DEFAULT_PASS after a core reset and one default pass");
+  endtask
+
   // top sequence
 
   initial begin
@@ -2994,6 +3178,8 @@
     overflow_count = 0;
     req_refused_model = 0;
     upd_refused_model = 0;
+    default_passes_sent = 0;
+    default_passes_possible = 0;
     walk_path_length = 0;
     walk_result_valid = 1'b0;
     walk_result_word = '0;
