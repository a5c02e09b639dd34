--- a/tb/tb_teulon_urpf.sv
+++ b/tb/tb_teulon_urpf.sv
@@ -174,6 +174,18 @@
   int   reset_edge;
 
   // update port log
+  // A write is held from its transfer until upd_ready is high again, and waits one
+  // cycle less than it is held. The word it replaces is kept for lookups that
+  // start while it waits.
+  bit           write_held;
+  int           write_transfer_cycle;
+  int           write_wait_last;
+  int           write_wait_max;
+  int           write_waits;
+  int           write_wait_total;
+  bit           write_held_node;
+  int           write_held_index;
+  logic [127:0] write_held_old;
   bit update_previous;
   int update_previous_op;
   int update_count;
@@ -431,6 +443,13 @@
     credit_owed = 0;
     update_previous = 1'b0;
     update_was_fence = 1'b0;
+    if (write_held) begin
+      if (write_held_node)
+        node_image[write_held_index] = write_held_old;
+      else
+        result_image[write_held_index] = write_held_old;
+    end
+    write_held = 1'b0;
     ready_held_low = 1'b1;
     first_ready_cycle = -1;
     reset_count++;
@@ -452,6 +471,20 @@
     tag_race[tag] = race_active && int'(ingress) == race_interface;
     if (data[155:145] != 11'd0 && req_refused_model < 65535)
       req_refused_model++;
+    if (tag_walker[tag] && write_held) begin
+      logic [127:0] written;
+      if (write_held_node) begin
+        written = node_image[write_held_index];
+        node_image[write_held_index] = write_held_old;
+        add_walk_candidates(tag);
+        node_image[write_held_index] = written;
+      end else begin
+        written = result_image[write_held_index];
+        result_image[write_held_index] = write_held_old;
+        add_walk_candidates(tag);
+        result_image[write_held_index] = written;
+      end
+    end
     if (tag_walker[tag])
       add_walk_candidates(tag);
   endfunction
@@ -472,9 +505,17 @@
     update_was_fence = op == OP_FENCE;
     update_count++;
     update_cycle = cycle;
+    if (op == OP_WRITE && target < 5'd20) begin
+      write_held = 1'b1;
+      write_transfer_cycle = cycle;
+      write_held_node = target < 5'd16;
+      write_held_index = write_held_node ? int'({row, target[3:0]}) : int'({row, target[1:0]});
+    end
     if (op == OP_WRITE && target < 5'd16) begin
+      write_held_old = node_image[{row, target[3:0]}];
       node_image[{row, target[3:0]}] = data[127:0];
     end else if (op == OP_WRITE && target < 5'd20) begin
+      write_held_old = result_image[{row, target[1:0]}];
       result_image[{row, target[1:0]}] = data[127:0];
     end else if (op == OP_FENCE) begin
       fence_cycle = cycle;
@@ -617,6 +658,17 @@
         credit_owed++;
       end
 
+      if (write_held && upd_ready === 1'b1) begin
+        write_wait_last = cycle - write_transfer_cycle - 1;
+        if (write_wait_last > write_wait_max)
+          write_wait_max = write_wait_last;
+        write_waits++;
+        write_wait_total += write_wait_last;
+        write_held = 1'b0;
+        if (write_wait_last > 16)
+          fail($sformatf("table write waited %0d cycles", write_wait_last));
+      end
+
       // every update is held for at least the cycle after its transfer
       if (update_previous && upd_ready === 1'b1)
         fail($sformatf("upd_ready high in the cycle after a transfer of op %0d", update_previous_op));
@@ -2622,6 +2674,212 @@
     apb_expect(ADDR_REQ_REFUSED, 32'd2, "REQ_REFUSED after a refused request");
   endtask
 
+  // Sends one table write and waits until upd_ready shows that it took its bank. A
+  // wait of -1 is not judged, and 0 accepts any wait up to the limit.
+  task automatic timed_write(input logic [4:0] target, input logic [7:0] row,
+                             input logic [127:0] data, input int expected_wait,
+                             input string name);
+    int resets = reset_count;
+    send_update(OP_WRITE, target, row, data);
+    wait (!write_held);
+    if (reset_count != resets || expected_wait < 0)
+      return;
+    if (expected_wait > 0 && write_wait_last != expected_wait)
+      fail($sformatf("%s waited %0d cycles, expected %0d", name, write_wait_last, expected_wait));
+    if (expected_wait == 0 && (write_wait_last < 1 || write_wait_last > 16))
+      fail($sformatf("%s waited %0d cycles, expected 1 to 16", name, write_wait_last));
+  endtask
+
+  // Node words of one IPv4 path, every one of them in node bank 5: root word 325
+  // (81.64.0.0/12, root entry 1300) and nodes 2069, 2085, 2101 and 2117 at depths 12
+  // to 27. Both keys end in the leaf node, at values 13 and 14, whose routes sit in
+  // lanes 0 and 1 of result word 701 or, with the other leaf base, of result word 702.
+  localparam int HOT_ROOT = 325;
+  localparam int HOT_LEAF = 2117;
+  localparam logic [31:0] HOT_SOURCE = {12'd1300, 5'd3, 5'd7, 5'd11, 5'd13};
+  localparam logic [31:0] HOT_DESTINATION = {12'd1300, 5'd3, 5'd7, 5'd11, 5'd14};
+
+  function automatic logic [127:0] hot_node(input int value, input int child);
+    logic [127:0] word = '0;
+    word[31 + value] = 1'b1;
+    word[74:63] = 12'(child);
+    return word;
+  endfunction
+
+  function automatic logic [127:0] hot_leaf(input int result_word);
+    logic [127:0] word = '0;
+    word[31 + 13] = 1'b1;
+    word[31 + 14] = 1'b1;
+    word[100:88] = {10'(result_word), 3'd0};
+    return word;
+  endfunction
+
+  task automatic load_hot_path();
+    logic [127:0] root_word = '0;
+    root_word[31:0] = {4'd0, 1'b0, 1'b1, 10'd700, 3'd0, 1'b1, 12'd2069};
+    write_node(HOT_ROOT, root_word);
+    write_node(2069, hot_node(3, 2085));
+    write_node(2085, hot_node(7, 2101));
+    write_node(2101, hot_node(11, HOT_LEAF));
+    write_node(HOT_LEAF, hot_leaf(701));
+    write_result(700, 128'h0C0000);
+    write_result(701, {86'd0, 21'h0C0702, 21'h0C0701});
+    write_result(702, {86'd0, 21'h0C0704, 21'h0C0703});
+  endtask
+
+  function automatic logic [255:0] hot_record(input bit swapped);
+    logic [255:0] record = '0;
+    record[255:224] = swapped ? HOT_DESTINATION : HOT_SOURCE;
+    record[191:160] = swapped ? HOT_SOURCE : HOT_DESTINATION;
+    return record;
+  endfunction
+
+  // Lookups whose ten reads all go to node bank 5 keep every slot's walkers queued
+  // there, so some walker asks for the bank in every cycle.
+  bit hot_traffic;
+
+  task automatic run_hot_traffic();
+    for (int i = 0; hot_traffic; i++)
+      send_request(hot_record(i % 2), 1 + i % 3 * 8, 11'd0, 1'b1);
+  endtask
+
+  task automatic test_update_yield();
+    for (int i = 0; i < 256; i++)
+      mode_file[i] = 4'd1;
+    mode_file[9] = 4'd2;
+    mode_file[17] = 4'd0;
+    load_hot_path();
+    restore_modes();
+
+    // idle banks take a write at once
+    timed_write(5'd5, 8'd140, 128'h1, 1, "write to idle node bank 5");
+    timed_write(5'd17, 8'd200, 128'h2, 1, "write to idle result bank 1");
+    apb_write(ADDR_CONTROL, 32'd1);
+
+    // under lookups that saturate node bank 5
+    hot_traffic = 1'b1;
+    fork
+      run_hot_traffic();
+      begin
+        wait_cycles(60);
+        timed_write(5'd6, 8'd140, 128'h3, 1, "write to node bank 6 beside a busy bank");
+        timed_write(5'd4, 8'd140, 128'h4, 1, "write to node bank 4 beside a busy bank");
+        timed_write(5'd19, 8'd200, 128'h5, 1, "write to an unread result bank");
+        for (int i = 0; i < 3; i++)
+          timed_write(5'd5, 8'(141 + i), 128'(i), 16, "write to busy node bank 5");
+        timed_write(5'(HOT_LEAF % 16), 8'(HOT_LEAF / 16), hot_leaf(702), 16,
+                    "leaf write to busy node bank 5");
+        timed_write(5'd17, 8'd175, result_image[701], 0, "write to busy result bank 1");
+        wait_cycles(40);
+
+        // A core reset in the middle of a wait drops the write. The next write goes in
+        // at the first edge after the reset and takes its idle bank at once.
+        fork
+          timed_write(5'(HOT_LEAF % 16), 8'(HOT_LEAF / 16), hot_leaf(701), -1,
+                      "leaf write cut by a core reset");
+          begin
+            wait_cycles(6);
+            pulse_core_reset(3);
+          end
+          begin
+            wait (rst_n === 1'b0);
+            wait_cycles(2);
+            timed_write(5'd5, 8'd144, 128'h6, 1, "write offered during a core reset");
+          end
+        join
+        if (update_cycle != first_edge_after_reset)
+          fail($sformatf("write offered during the reset went in at cycle %0d, first edge out of reset %0d",
+                         update_cycle, first_edge_after_reset));
+        apb_start_now = 1'b1;
+        restore_after_core_reset();
+        wait_cycles(60);
+        timed_write(5'd5, 8'd145, 128'h7, 16, "first busy write after a core reset");
+
+        // An APB reset leaves the write port alone.
+        fork
+          timed_write(5'd5, 8'd146, 128'h8, 16, "busy write across an APB reset");
+          pulse_apb_reset();
+        join
+        apb_start_now = 1'b1;
+        apb_expect(ADDR_CONTROL, 32'd1, "CONTROL in the first pclk cycle after an APB reset");
+        timed_write(5'd5, 8'd147, 128'h9, 16, "busy write after an APB reset");
+        hot_traffic = 1'b0;
+      end
+    join
+    drain(5000);
+
+    // the leaf write that the reset cut was dropped, the one before it stays
+    for (int i = 0; i < 8; i++)
+      send_request(hot_record(i % 2), 1 + i % 3 * 8, 11'd0, 1'b1);
+    drain(2000);
+
+    writes_under_workload();
+  endtask
+
+  // The workload's lookups with table writes back to back, each rewriting a word in
+  // use with its own data, so the results stay those of the records. Every word is
+  // loaded, the unused ones with zeros: the memories' contents at power-up are
+  // undefined, and the words left by the earlier tests are not the workload's.
+  task automatic writes_under_workload();
+    int  used [$];
+    bit  streaming;
+    int  first;
+    int  waits;
+    int  total;
+    real ipv4_rate;
+    real ipv6_rate;
+    read_set("workload");
+    fork
+      begin
+        for (int pointer = 0; pointer < 4096; pointer++) begin
+          write_node(pointer, node_file[pointer]);
+          if (node_file[pointer] != 128'd0)
+            used.push_back(pointer);
+        end
+        for (int word = 0; word < 1024; word++) begin
+          write_result(word, result_file[word]);
+          if (result_file[word] != 128'd0)
+            used.push_back(4096 + word);
+        end
+      end
+      restore_modes();
+    join
+
+    write_wait_max = 0;
+    waits = write_waits;
+    total = write_wait_total;
+    for (int family = 0; family < 2; family++) begin
+      int slot = family == 0 ? FILE_IPV4 : FILE_IPV6;
+      int count = lookup_count[slot] / 2;
+      streaming = 1'b1;
+      first = next_sequence;
+      fork
+        begin
+          stream(slot, 0, count, 0);
+          streaming = 1'b0;
+        end
+        while (streaming) begin
+          int index = used[$urandom_range(used.size() - 1)];
+          if (index < 4096)
+            timed_write(5'(index % 16), 8'(index / 16), node_file[index], 0, "workload write");
+          else
+            timed_write(5'(16 + (index - 4096) % 4), 8'((index - 4096) / 4),
+                        result_file[index - 4096], 0, "workload write");
+        end
+      join
+      drain(20000);
+      if (family == 0)
+        ipv4_rate = rate_over(first, count, n_slots);
+      else
+        ipv6_rate = rate_over(first, count, n_slots);
+    end
+    $display("update_yield: %0d writes under the workload, %0.2f cycles of wait on average",
+             write_waits - waits, real'(write_wait_total - total) / real'(write_waits - waits));
+    $display("FIGURE ipv4_cycles_per_pair_with_writes %0.2f", ipv4_rate);
+    $display("FIGURE ipv6_cycles_per_pair_with_writes %0.2f", ipv6_rate);
+    $display("FIGURE write_wait_max_cycles %0d", write_wait_max);
+  endtask
+
   task automatic run_test(input string name);
     case (name)
       "workload":       test_workload();
@@ -2636,6 +2894,7 @@
       "scan_reset":     test_scan_reset();
       "result_reset":   test_result_reset();
       "apb_read_reset": test_apb_read_reset();
+      "update_yield":   test_update_yield();
       default:          fail({"unknown test ", name});
     endcase
   endtask
@@ -2682,6 +2941,15 @@
     credit_owed = 0;
     credit_release = -1;
     credit_in_reset = 1'b0;
+    write_held = 1'b0;
+    write_transfer_cycle = 0;
+    write_wait_last = 0;
+    write_wait_max = 0;
+    write_waits = 0;
+    write_wait_total = 0;
+    write_held_node = 1'b0;
+    write_held_index = 0;
+    write_held_old = '0;
     update_previous = 1'b0;
     update_previous_op = 0;
     update_count = 0;
