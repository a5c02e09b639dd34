// Top-level self-checking testbench for teulon_urpf.
`timescale 1ns/1ps

module tb_teulon_urpf;

  // design ports
  logic         clk;
  logic         rst_n;
  logic         req_valid;
  logic         req_ready;
  logic [155:0] req_data;
  logic         res_valid;
  logic [31:0]  res_data;
  logic         res_credit;
  logic         upd_valid;
  logic         upd_ready;
  logic [143:0] upd_data;
  logic         pclk;
  logic         presetn;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic         scan_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  teulon_urpf dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_data    (req_data),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .res_credit  (res_credit),
    .upd_valid   (upd_valid),
    .upd_ready   (upd_ready),
    .upd_data    (upd_data),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // register map
  localparam logic [31:0] ID_VALUE         = 32'h5455_0001;
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CONFIG      = 12'h004;
  localparam logic [11:0] ADDR_STATUS      = 12'h008;
  localparam logic [11:0] ADDR_REQ_REFUSED = 12'h00C;
  localparam logic [11:0] ADDR_UPD_REFUSED = 12'h010;
  localparam logic [11:0] ADDR_CONTROL     = 12'h014;
  localparam logic [11:0] ADDR_MODE        = 12'h400;

  // update ops
  localparam logic [2:0] OP_WRITE = 3'd0;
  localparam logic [2:0] OP_FENCE = 3'd1;

  // lookup files of one table set
  localparam int MAX_RECORDS = 2048;
  localparam int MAX_FILES = 4;
  localparam int FILE_IPV4 = 0;
  localparam int FILE_IPV6 = 1;
  localparam int FILE_LATENCY_IPV4 = 2;
  localparam int FILE_LATENCY_IPV6 = 3;
  localparam int FILE_DIRECTED = 0;
  localparam int FILE_AFTER = 1;

  localparam int MAX_CANDIDATES = 16;
  localparam int SEQUENCE_SPAN = 32768;

  localparam int TAG_FREE = 0;
  localparam int TAG_PRESENTED = 1;
  localparam int TAG_LIVE = 2;
  localparam int TAG_STALE = 3;

  // run settings
  string test_name;
  string cases_dir;
  int    seed;
  real   period_ns;
  real   pclk_ns;
  real   pclk_offset_ns;
  int    max_cycles;

  // design parameters, read from CONFIG
  int n_slots;
  int result_credits;

  // table images and lookup records
  logic [127:0] node_file    [4096];
  logic [127:0] result_file  [1024];
  logic [127:0] node_after   [4096];
  logic [127:0] result_after [1024];
  logic [3:0]   mode_file    [256];
  logic [31:0]  count_file   [MAX_FILES];
  logic [255:0] lookups      [MAX_FILES][MAX_RECORDS];
  logic [255:0] record_buffer [MAX_RECORDS];
  int           lookup_count [MAX_FILES];

  // what the design holds, as written through the update port
  logic [127:0] node_image   [4096];
  logic [127:0] result_image [1024];

  // modes a request may see, one bit per mode value
  logic [3:0] mode_mask [256];
  bit         mode_write_open [256];
  logic [1:0] mode_write_value [256];
  bit         mode_write_reset [256];

  // counter models
  int req_refused_model;
  int upd_refused_model;

  // scoreboard, indexed by tag
  int          tag_state [256];
  bit          tag_refused [256];
  bit          tag_walker [256];
  bit          tag_ipv6 [256];
  logic [7:0]  tag_ingress [256];
  logic [63:0] tag_source [256];
  logic [63:0] tag_destination [256];
  logic [3:0]  tag_modes [256];
  int          tag_sent_cycle [256];
  int          tag_sequence [256];
  logic [22:0] source_candidate [256][MAX_CANDIDATES];
  logic [21:0] destination_candidate [256][MAX_CANDIDATES];
  int          source_candidates [256];
  int          destination_candidates [256];
  bit          tag_overflow [256];
  int          next_tag;
  int          next_sequence;
  int          outstanding;
  int          presented;
  int          results_received;
  int          result_cycle;
  int          overflow_count;

  // per-request cycle log
  int sent_cycle_of [SEQUENCE_SPAN];
  int latency_of [SEQUENCE_SPAN];

  // cluster side of the credit loop
  int credit_count;
  bit credit_returned_1;
  bit credit_returned_2;
  int credit_owed;
  int credit_release;
  bit credit_in_reset;

  // core reset as the design sees it
  logic sync_1;
  logic sync_2;
  bit   core_in_reset;
  bit   was_in_reset;
  int   reset_count;
  int   first_edge_after_reset;
  int   reset_edge;

  // update port log
  bit update_previous;
  int update_previous_op;
  int update_count;
  int update_cycle;
  int fence_cycle;
  int update_gap_max;
  int update_gap_min;
  bit update_gap_watch;

  int  last_tag;
  bit  apb_start_now;
  int  fence_hold;
  bit  update_was_fence;
  bit  update_gap_started;

  // transfers as the monitors saw them
  int          request_transfers;
  int          update_transfers;
  int          request_wait;
  int          update_wait;
  int          apb_ends;
  int          apb_access_edges;
  int          apb_end_edge;
  logic [31:0] apb_end_rdata;
  bit          apb_end_error;
  int          pclk_cycle;

  // APB reset as the slave sees it
  logic apb_sync_1;
  logic apb_sync_2;
  bit   apb_reset_done;

  // lookup enable
  // req_ready must stay low from a core reset, or from the end of a CONTROL write of 0,
  // until a CONTROL write of 1 starts.
  bit ready_held_low;
  int first_ready_cycle;
  int apb_select_cycle;
  int apb_end_cycle;

  // scan_en window, in which the ports carry random traffic and are not judged
  bit scan_window;
  bit apb_scan_window;
  bit scan_out_seen;

  // requests of a mode race, judged against the write windows afterwards
  bit          tag_race [256];
  bit          race_active;
  int          race_interface;
  int          race_sent [$];
  logic [23:0] race_got [$];
  logic [22:0] race_source [$];
  logic [21:0] race_destination [$];

  int  cycle;
  bit  checking;
  int  errors;

  // bench walker state
  logic [11:0] walk_path [12];
  int          walk_path_length;
  logic [9:0]  walk_result_word;
  bit          walk_result_valid;

  // reporting

  function automatic void finish_bench();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0 && outstanding == 0 && presented == 0)
      $display("BENCH PASS");
    else if (errors == 0)
      $display("BENCH FAIL: %0d lookups without a result at the end", outstanding + presented);
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL: %s (test %s, cycle %0d)", message, test_name, cycle);
    if (errors >= 20)
      finish_bench();
  endfunction

  // verdict rules

  function automatic logic [23:0] verdict_of(input logic [1:0] mode, input bit refused,
                                             input logic [22:0] source,
                                             input logic [21:0] destination);
    bit         source_has = source[22];
    bit         source_default = source[21];
    logic [20:0] source_adjacency = source[20:0];
    bit         destination_has = destination[21];
    logic [20:0] destination_adjacency = destination_has ? destination[20:0] : 21'd0;
    if (refused)
      return {3'd6, 21'd0};
    if (mode != 2'd0 && !source_has)
      return {3'd1, destination_adjacency};
    if (mode != 2'd0 && source_adjacency == 21'd0)
      return {3'd2, destination_adjacency};
    if (mode == 2'd1 && source_default)
      return {3'd3, destination_adjacency};
    if (!destination_has)
      return {3'd5, 21'd0};
    if (destination_adjacency == 21'd0)
      return {3'd4, 21'd0};
    return {3'd0, destination_adjacency};
  endfunction

  function automatic logic [22:0] record_source(input logic [255:0] record);
    return {record[118], record[117], record[116:96]};
  endfunction

  function automatic logic [21:0] record_destination(input logic [255:0] record);
    return {record[95], record[94:74]};
  endfunction

  function automatic int record_length(input logic [255:0] record);
    int source_length = int'(record[73:70]);
    int destination_length = int'(record[69:66]);
    return source_length > destination_length ? source_length : destination_length;
  endfunction

  // bench walker over node_image and result_image

  function automatic int popcount32(input logic [31:0] value);
    int count = 0;
    for (int i = 0; i < 32; i++)
      count += int'(value[i]);
    return count;
  endfunction

  function automatic logic [22:0] walk(input logic [63:0] key, input bit ipv6);
    logic [11:0] root_index = key[63:52];
    logic [11:0] pointer = {1'b0, ipv6, root_index[11:2]};
    logic [31:0] entry = node_image[pointer][32*root_index[1:0] +: 32];
    bit          has_result = entry[26];
    bit          is_default = entry[27];
    logic [9:0]  result_word = entry[25:16];
    int          result_lane = int'(entry[15:13]);
    bit          more = entry[12];
    int          depth = 12;
    walk_path[0] = pointer;
    walk_path_length = 1;
    pointer = entry[11:0];
    while (more) begin
      logic [127:0] word;
      int           stride;
      bit           leaf;
      logic [31:0]  internal;
      logic [31:0]  external;
      int           value;
      int           rank;
      word = node_image[pointer];
      walk_path[walk_path_length] = pointer;
      walk_path_length++;
      stride = (ipv6 && depth == 62) ? 2 : 5;
      leaf = ipv6 ? (depth == 62) : (depth == 27);
      internal = {1'b0, word[30:0]};
      external = word[62:31];
      if (stride == 2) begin
        internal = internal & 32'h7;
        external = external & 32'hF;
      end
      value = int'((key >> (64 - depth - stride)) & ((64'd1 << stride) - 64'd1));
      for (int length = stride - 1; length >= 0; length--) begin
        int position = (1 << length) - 1 + (value >> (stride - length));
        if (internal[position]) begin
          rank = popcount32(internal & ((32'd1 << position) - 32'd1));
          has_result = 1'b1;
          is_default = 1'b0;
          result_word = word[87:78] + 10'(rank / 6);
          result_lane = rank % 6;
          break;
        end
      end
      more = external[value];
      rank = popcount32(external & ((32'd1 << value) - 32'd1));
      if (leaf) begin
        if (more) begin
          has_result = 1'b1;
          is_default = 1'b0;
          result_word = word[100:91] + 10'(rank / 6);
          result_lane = rank % 6;
        end
        more = 1'b0;
      end else begin
        pointer = word[74:63] + 12'(rank);
        depth += 5;
      end
    end
    walk_result_valid = has_result;
    walk_result_word = result_word;
    if (!has_result)
      return 23'd0;
    return {1'b1, is_default, result_image[result_word][21*result_lane +: 21]};
  endfunction

  // candidates

  function automatic void add_candidates(input int tag, input logic [22:0] source,
                                         input logic [21:0] destination);
    bit known;
    known = 1'b0;
    for (int i = 0; i < source_candidates[tag]; i++)
      if (source_candidate[tag][i] == source)
        known = 1'b1;
    if (!known) begin
      if (source_candidates[tag] < MAX_CANDIDATES) begin
        source_candidate[tag][source_candidates[tag]] = source;
        source_candidates[tag]++;
      end else begin
        tag_overflow[tag] = 1'b1;
      end
    end
    known = 1'b0;
    for (int i = 0; i < destination_candidates[tag]; i++)
      if (destination_candidate[tag][i] == destination)
        known = 1'b1;
    if (!known) begin
      if (destination_candidates[tag] < MAX_CANDIDATES) begin
        destination_candidate[tag][destination_candidates[tag]] = destination;
        destination_candidates[tag]++;
      end else begin
        tag_overflow[tag] = 1'b1;
      end
    end
  endfunction

  function automatic void add_walk_candidates(input int tag);
    logic [22:0] source;
    logic [22:0] destination;
    source = walk(tag_source[tag], tag_ipv6[tag]);
    destination = walk(tag_destination[tag], tag_ipv6[tag]);
    add_candidates(tag, source, {destination[22], destination[20:0]});
  endfunction

  // monitor events

  function automatic void flush_for_reset();
    for (int tag = 0; tag < 256; tag++)
      if (tag_state[tag] == TAG_LIVE)
        tag_state[tag] = TAG_STALE;
    outstanding = 0;
    for (int i = 0; i < 256; i++) begin
      mode_mask[i] = 4'b0010;
      if (mode_write_open[i]) begin
        mode_mask[i] = 4'b0010 | (4'b0001 << mode_write_value[i]);
        mode_write_reset[i] = 1'b1;
      end
    end
    req_refused_model = 0;
    upd_refused_model = 0;
    credit_owed = 0;
    update_previous = 1'b0;
    update_was_fence = 1'b0;
    ready_held_low = 1'b1;
    first_ready_cycle = -1;
    reset_count++;
  endfunction

  function automatic void record_request(input logic [155:0] data);
    int          tag = int'(data[144:137]);
    logic [7:0]  ingress = data[136:129];
    if (tag_state[tag] != TAG_PRESENTED) begin
      fail($sformatf("request with tag %0d transferred that the bench did not present", tag));
      return;
    end
    tag_state[tag] = TAG_LIVE;
    presented--;
    outstanding++;
    tag_sent_cycle[tag] = cycle;
    sent_cycle_of[tag_sequence[tag] % SEQUENCE_SPAN] = cycle;
    tag_modes[tag] = mode_mask[ingress];
    tag_race[tag] = race_active && int'(ingress) == race_interface;
    if (data[155:145] != 11'd0 && req_refused_model < 65535)
      req_refused_model++;
    if (tag_walker[tag])
      add_walk_candidates(tag);
  endfunction

  function automatic void record_update(input logic [143:0] data);
    logic [2:0] op = data[143:141];
    logic [4:0] target = data[140:136];
    logic [7:0] row = data[135:128];
    if (update_gap_watch && update_gap_started) begin
      if (cycle - update_cycle > update_gap_max)
        update_gap_max = cycle - update_cycle;
      if (cycle - update_cycle < update_gap_min)
        update_gap_min = cycle - update_cycle;
    end
    update_gap_started = update_gap_watch;
    if (update_was_fence)
      fence_hold = cycle - fence_cycle;
    update_was_fence = op == OP_FENCE;
    update_count++;
    update_cycle = cycle;
    if (op == OP_WRITE && target < 5'd16) begin
      node_image[{row, target[3:0]}] = data[127:0];
    end else if (op == OP_WRITE && target < 5'd20) begin
      result_image[{row, target[1:0]}] = data[127:0];
    end else if (op == OP_FENCE) begin
      fence_cycle = cycle;
      return;
    end else begin
      if (upd_refused_model < 65535)
        upd_refused_model++;
      return;
    end
    for (int tag = 0; tag < 256; tag++)
      if (tag_state[tag] == TAG_LIVE && tag_walker[tag])
        add_walk_candidates(tag);
  endfunction

  function automatic void check_result(input logic [31:0] data);
    int          tag = int'(data[31:24]);
    bit          match;
    logic [23:0] expected;
    if ($isunknown(data)) begin
      fail($sformatf("res_data has unknown bits (%h)", data));
      return;
    end
    if (tag_state[tag] == TAG_STALE) begin
      fail($sformatf("result for tag %0d, which was dropped by a core reset", tag));
      tag_state[tag] = TAG_FREE;
      return;
    end
    if (tag_state[tag] != TAG_LIVE) begin
      fail($sformatf("result for tag %0d, which is not in flight", tag));
      return;
    end
    match = 1'b0;
    expected = 24'd0;
    for (int mode = 0; mode < 3; mode++)
      if (tag_modes[tag][mode] || tag_refused[tag])
        for (int s = 0; s < source_candidates[tag]; s++)
          for (int d = 0; d < destination_candidates[tag]; d++) begin
            logic [23:0] candidate;
            candidate = verdict_of(2'(mode), tag_refused[tag], source_candidate[tag][s],
                                   destination_candidate[tag][d]);
            if (s == 0 && d == 0 && expected == 24'd0)
              expected = candidate;
            if (candidate == data[23:0])
              match = 1'b1;
          end
    if (tag_overflow[tag]) begin
      overflow_count++;
      match = 1'b1;
    end
    if (!match)
      fail($sformatf("tag %0d ingress %0d ipv6 %0d modes %b src %h dst %h: got verdict %0d adjacency %h, expected verdict %0d adjacency %h",
                     tag, tag_ingress[tag], tag_ipv6[tag], tag_modes[tag], tag_source[tag],
                     tag_destination[tag], data[23:21], data[20:0], expected[23:21], expected[20:0]));
    if (tag_race[tag]) begin
      race_sent.push_back(tag_sent_cycle[tag]);
      race_got.push_back(data[23:0]);
      race_source.push_back(source_candidate[tag][0]);
      race_destination.push_back(destination_candidate[tag][0]);
    end
    latency_of[tag_sequence[tag] % SEQUENCE_SPAN] = cycle - tag_sent_cycle[tag];
    tag_state[tag] = TAG_FREE;
    outstanding--;
    results_received++;
    result_cycle = cycle;
  endfunction

  // monitor, one pass per clk edge

  always @(posedge clk) begin
    cycle++;
    core_in_reset = !sync_2 && !scan_mode;
    sync_2 = sync_1;
    sync_1 = rst_n;
    if (cycle > max_cycles) begin
      fail("watchdog: run exceeded its cycle limit");
      finish_bench();
    end
    if (checking && core_in_reset) begin
      // A transfer here is dropped, so the driver is released and the tag retired. The
      // ports are not judged yet in a reset that ends a scan_en window, since in a
      // netlist the reset synchronizers shifted too.
      if (req_valid && req_ready !== 1'b0 && !scan_window) begin
        fail("request port ready while the core is in reset");
        if (tag_state[int'(req_data[144:137])] == TAG_PRESENTED) begin
          tag_state[int'(req_data[144:137])] = TAG_STALE;
          presented--;
        end
        request_transfers++;
      end
      if (upd_valid && upd_ready !== 1'b0 && !scan_window) begin
        fail("update port ready while the core is in reset");
        update_transfers++;
      end
      if (res_valid !== 1'b0 && !scan_window)
        fail($sformatf("res_valid at edge %0d of a core reset", was_in_reset ? cycle - reset_edge + 1 : 1));
      if (!was_in_reset) begin
        flush_for_reset();
        reset_edge = cycle;
      end
      was_in_reset = 1'b1;
      credit_count = result_credits;
      credit_returned_1 = 1'b0;
      credit_returned_2 = 1'b0;
      credit_owed = 0;
      // credits toggle during the reset, but not into the first cycle after it
      res_credit <= #(period_ns * 0.2) (credit_in_reset && !sync_2) ? 1'($urandom_range(1)) : 1'b0;
    end else if (checking && scan_window) begin
      if (scan_out !== 16'd0)
        scan_out_seen = 1'b1;
    end else if (checking) begin
      if (was_in_reset)
        first_edge_after_reset = cycle;
      was_in_reset = 1'b0;
      if ($isunknown({req_ready, upd_ready, res_valid}))
        fail($sformatf("unknown value on req_ready %b upd_ready %b res_valid %b",
                       req_ready, upd_ready, res_valid));
      if (ready_held_low && req_ready === 1'b1)
        fail("req_ready high while LOOKUP_ENABLE is 0");
      if (first_ready_cycle < 0 && req_ready === 1'b1)
        first_ready_cycle = cycle;

      // credits usable from the second cycle after their return
      credit_count += int'(credit_returned_2);
      credit_returned_2 = credit_returned_1;
      credit_returned_1 = res_credit;

      if (req_valid && req_ready) begin
        record_request(req_data);
        request_transfers++;
        request_wait = 0;
      end else if (req_valid) begin
        request_wait++;
      end

      if (res_valid === 1'b1) begin
        if (credit_count <= 0)
          fail("result sent while the block holds no credit");
        credit_count--;
        check_result(res_data);
        credit_owed++;
      end

      // every update is held for at least the cycle after its transfer
      if (update_previous && upd_ready === 1'b1)
        fail($sformatf("upd_ready high in the cycle after a transfer of op %0d", update_previous_op));
      update_previous = upd_valid && upd_ready;
      update_previous_op = int'(upd_data[143:141]);
      if (upd_valid && upd_ready) begin
        record_update(upd_data);
        update_transfers++;
        update_wait = 0;
      end else if (upd_valid) begin
        update_wait++;
      end
      if (request_wait > 200000 || update_wait > 200000) begin
        fail("request or update port stalled");
        finish_bench();
      end

      if (credit_owed > 0 && credit_release != 0) begin
        res_credit <= #(period_ns * 0.2) 1'b1;
        credit_owed--;
        if (credit_release > 0)
          credit_release--;
      end else begin
        res_credit <= #(period_ns * 0.2) 1'b0;
      end
    end
  end

  // APB monitor, one pass per pclk edge
  always @(posedge pclk) begin
    pclk_cycle++;
    // read data and error are 0 outside the ready cycle once the APB reset has acted
    if (apb_reset_done && !apb_scan_window && apb_pready !== 1'b1 &&
        (apb_prdata !== 32'd0 || apb_pslverr !== 1'b0))
      fail($sformatf("apb_prdata %h and apb_pslverr %b outside the ready cycle", apb_prdata,
                     apb_pslverr));
    if (apb_sync_2 === 1'b0 && !scan_mode && !apb_scan_window && apb_pready === 1'b1)
      fail("apb_pready high while the APB slave is in reset");
    if (apb_sync_2 === 1'b0)
      apb_reset_done = 1'b1;
    apb_sync_2 = apb_sync_1;
    apb_sync_1 = presetn;

    // An access can end in the first two pclk edges after presetn falls.
    if (apb_psel && apb_penable) begin
      apb_access_edges++;
      if (apb_pready === 1'b1) begin
        if (apb_access_edges == 1)
          fail($sformatf("APB access to %h ended without a wait state", apb_paddr));
        apb_end_edge = pclk_cycle;
        apb_end_rdata = apb_prdata;
        apb_end_error = apb_pslverr;
        apb_ends++;
        apb_access_edges = 0;
      end else if (apb_access_edges > 500) begin
        fail($sformatf("APB access to %h never ended", apb_paddr));
        finish_bench();
      end
    end else begin
      apb_access_edges = 0;
    end
  end

  // clocks

  // Each initial block reads the settings itself, since their order at time 0 is free.
  function automatic void read_settings();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (!$value$plusargs("pclk_ns=%f", pclk_ns))
      pclk_ns = 10.0;
    if (!$value$plusargs("pclk_offset_ns=%f", pclk_offset_ns))
      pclk_offset_ns = 0.37;
    if (!$value$plusargs("cases=%s", cases_dir))
      cases_dir = "tests/cases";
    if (!$value$plusargs("max_cycles=%d", max_cycles))
      max_cycles = 400000;
  endfunction

  initial begin
    read_settings();
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    read_settings();
    pclk = 1'b0;
    #(pclk_offset_ns);
    forever #(pclk_ns / 2.0) pclk = ~pclk;
  end

  // port drivers

  // Inputs change a fifth of a period after the edge. Driven in the edge's own
  // time step, they race the design's flip-flops in Verilator, and a table write
  // driven that way was lost.
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
    #(period_ns * 0.2);
  endtask

  // True at a rising edge of a clock that rises at first_edge + k * period.
  function automatic bit on_edge(input real first_edge, input real period);
    real phase = ($realtime - first_edge) / period;
    return phase >= -0.000001 && (phase - $floor(phase + 0.5) < 0.000001) &&
           (phase - $floor(phase + 0.5) > -0.000001);
  endfunction

  // A driver that starts after an APB access can fall on a clk edge when the two
  // clocks meet, so it steps off the edge first.
  task automatic leave_clk_edge();
    if (on_edge(period_ns / 2.0, period_ns))
      #(period_ns * 0.2);
  endtask

  task automatic allocate_tag(output int tag);
    tag = -1;
    while (tag < 0) begin
      for (int i = 0; i < 256 && tag < 0; i++) begin
        int candidate = (next_tag + i) % 256;
        if (tag_state[candidate] == TAG_FREE)
          tag = candidate;
      end
      if (tag < 0)
        wait_cycles(1);
    end
    next_tag = (tag + 1) % 256;
  endtask

  // Presents one request and waits until the monitor sees it transferred. Drivers
  // never sample the design's outputs themselves, so every sample is taken in one
  // place before the edge's updates. A call right after the transfer keeps the
  // valid high.
  task automatic send_request(input logic [255:0] record, input int ingress_override,
                              input logic [10:0] reserved, input bit use_walker);
    int          tag;
    int          transfers;
    logic [7:0]  ingress;
    logic [63:0] source;
    logic [63:0] destination;
    bit          ipv6;
    allocate_tag(tag);
    last_tag = tag;
    ipv6 = record[127];
    ingress = ingress_override >= 0 ? 8'(ingress_override) : record[126:119];
    source = record[255:192];
    destination = record[191:128];
    tag_state[tag] = TAG_PRESENTED;
    presented++;
    tag_refused[tag] = reserved != 11'd0;
    tag_walker[tag] = use_walker;
    tag_ipv6[tag] = ipv6;
    tag_ingress[tag] = ingress;
    tag_source[tag] = source;
    tag_destination[tag] = destination;
    tag_overflow[tag] = 1'b0;
    tag_sequence[tag] = next_sequence;
    next_sequence++;
    source_candidates[tag] = 0;
    destination_candidates[tag] = 0;
    if (!use_walker)
      add_candidates(tag, record_source(record), record_destination(record));

    // IPv4 keys carry noise in the ignored low halves
    if (!ipv6) begin
      source[31:0] = $urandom;
      destination[31:0] = $urandom;
    end
    leave_clk_edge();
    transfers = request_transfers;
    req_valid <= 1'b1;
    req_data <= {reserved, 8'(tag), ingress, ipv6, source, destination};
    wait (request_transfers != transfers);
    #(period_ns * 0.2);
    req_valid <= 1'b0;
  endtask

  task automatic send_record(input logic [255:0] record);
    send_request(record, -1, 11'd0, 1'b0);
  endtask

  task automatic send_update(input logic [2:0] op, input logic [4:0] target,
                             input logic [7:0] row, input logic [127:0] data);
    int transfers;
    leave_clk_edge();
    transfers = update_transfers;
    upd_valid <= 1'b1;
    upd_data <= {op, target, row, data};
    wait (update_transfers != transfers);
    #(period_ns * 0.2);
    upd_valid <= 1'b0;
  endtask

  task automatic write_node(input int pointer, input logic [127:0] data);
    send_update(OP_WRITE, 5'(pointer % 16), 8'(pointer / 16), data);
  endtask

  task automatic write_result(input int word, input logic [127:0] data);
    send_update(OP_WRITE, 5'(16 + word % 4), 8'(word / 4), data);
  endtask

  task automatic fence();
    send_update(OP_FENCE, 5'd0, 8'd0, 128'd0);
  endtask

  task automatic drain(input int limit);
    int waited = 0;
    while (outstanding != 0 || presented != 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d lookups without a result after %0d cycles", outstanding, limit));
        return;
      end
    end
    wait_cycles(2);
  endtask

  // APB master

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit abandoned);
    int         ends;
    int         index = int'(address[9:2]);
    bit         mode_write = write && address[11:10] == 2'b01 && address[1:0] == 2'b00 &&
                             wdata[1:0] != 2'd3;
    logic [3:0] previous_mask = mode_mask[index];
    bit         enable_write = write && address == ADDR_CONTROL && wdata[0];
    bit         disable_write = write && address == ADDR_CONTROL && !wdata[0];
    bit         was_held_low = ready_held_low;
    int         resets = reset_count;
    rdata = 32'd0;
    error = 1'b0;
    abandoned = 1'b0;

    // An access right after a reset starts mid-cycle, so its setup phase is the
    // first pclk edge after the reset.
    if (apb_start_now) begin
      apb_start_now = 1'b0;
      if (on_edge(pclk_offset_ns, pclk_ns))
        #(pclk_ns * 0.2);
    end else begin
      @(posedge pclk);
      #(pclk_ns * 0.2);
    end
    // the access starts as psel rises
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= wdata;
    apb_select_cycle = cycle;
    if (mode_write) begin
      previous_mask = mode_mask[index];
      mode_mask[index] = mode_mask[index] | (4'b0001 << wdata[1:0]);
      mode_write_open[index] = 1'b1;
      mode_write_value[index] = wdata[1:0];
      mode_write_reset[index] = 1'b0;
    end
    if (enable_write) begin
      ready_held_low = 1'b0;
      first_ready_cycle = -1;
    end

    // setup phase
    @(posedge pclk);
    #(pclk_ns * 0.2);
    apb_penable <= 1'b1;

    ends = apb_ends;
    wait (apb_ends != ends || presetn !== 1'b1);
    if (apb_ends == ends) begin
      abandoned = 1'b1;
    end else begin
      rdata = apb_end_rdata;
      error = apb_end_error;
      if ($isunknown({rdata, error}))
        fail($sformatf("unknown APB read data or error from %h", address));
      if (error && rdata != 32'd0)
        fail($sformatf("APB access to %h ended with an error and read data %h", address, rdata));
    end

    // the access ends at this edge, unless the APB reset abandoned it
    apb_end_cycle = cycle;
    if (enable_write && !abandoned && reset_count == resets) begin
      // The skid buffer is empty whenever the port was held low, so req_ready must
      // have risen before the access ended.
      if (error)
        ready_held_low = was_held_low;
      else if (was_held_low && first_ready_cycle < 0)
        fail("req_ready still low when the CONTROL write of 1 ended");
    end
    if (disable_write && !abandoned && !error)
      ready_held_low = 1'b1;
    if (mode_write && !abandoned) begin
      mode_write_open[index] = 1'b0;
      if (mode_write_reset[index])
        mode_mask[index] = error ? 4'b0010 : (4'b0010 | (4'b0001 << wdata[1:0]));
      else if (!error)
        mode_mask[index] = 4'b0001 << wdata[1:0];
      else
        mode_mask[index] = previous_mask;
    end
    if (!abandoned)
      #(pclk_ns * 0.2);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata);
    bit error;
    bit abandoned;
    apb_access(1'b0, address, 32'd0, rdata, error, abandoned);
    if (error)
      fail($sformatf("APB read of %h ended with an error", address));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit          error;
    bit          abandoned;
    apb_access(1'b1, address, wdata, rdata, error, abandoned);
    if (error)
      fail($sformatf("APB write of %h to %h ended with an error", wdata, address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected,
                            input string name);
    logic [31:0] rdata;
    apb_read(address, rdata);
    if (rdata !== expected)
      fail($sformatf("%s reads %h, expected %h", name, rdata, expected));
  endtask

  task automatic apb_expect_error(input bit write, input logic [11:0] address,
                                  input logic [31:0] wdata, input string name);
    logic [31:0] rdata;
    bit          error;
    bit          abandoned;
    apb_access(write, address, wdata, rdata, error, abandoned);
    if (!error)
      fail($sformatf("%s ended without an error", name));
  endtask

  // Reads a mode back and settles the model on it.
  task automatic check_mode(input int index);
    logic [31:0] rdata;
    apb_read(ADDR_MODE + 12'(4 * index), rdata);
    if (rdata[31:2] != 30'd0 || rdata[1:0] == 2'd3 || !mode_mask[index][rdata[1:0]])
      fail($sformatf("MODE[%0d] reads %h, expected one of mask %b", index, rdata, mode_mask[index]));
    else if (!mode_write_open[index])
      mode_mask[index] = 4'b0001 << rdata[1:0];
  endtask

  // table sets

  function automatic bit file_exists(input string name);
    int descriptor = $fopen(name, "r");
    if (descriptor == 0)
      return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  function automatic void read_lookups(input string set, input int slot, input string name);
    string path = {cases_dir, "/", set, "/", name, ".hex"};
    if (!file_exists(path)) begin
      fail({"missing test-case file ", path});
      lookup_count[slot] = 0;
      return;
    end
    for (int i = 0; i < MAX_RECORDS; i++)
      record_buffer[i] = '1;
    $readmemh(path, record_buffer);
    for (int i = 0; i < MAX_RECORDS; i++)
      lookups[slot][i] = record_buffer[i];
    lookup_count[slot] = int'(count_file[slot]);
    if (lookup_count[slot] > MAX_RECORDS || (lookup_count[slot] < MAX_RECORDS &&
        lookups[slot][lookup_count[slot]] !== '1) ||
        (lookup_count[slot] > 0 && lookups[slot][lookup_count[slot] - 1][65:0] !== '0)) begin
      fail({"record count in count.hex does not match ", path});
      lookup_count[slot] = 0;
    end
  endfunction

  function automatic void read_set(input string set);
    string folder = {cases_dir, "/", set, "/"};
    if (!file_exists({folder, "node.hex"}) || !file_exists({folder, "result.hex"}) ||
        !file_exists({folder, "mode.hex"}) || !file_exists({folder, "count.hex"})) begin
      fail({"missing table set ", folder});
      finish_bench();
    end
    $readmemh({folder, "node.hex"}, node_file);
    $readmemh({folder, "result.hex"}, result_file);
    $readmemh({folder, "mode.hex"}, mode_file);
    for (int i = 0; i < MAX_FILES; i++)
      count_file[i] = 32'd0;
    $readmemh({folder, "count.hex"}, count_file);
    for (int i = 0; i < MAX_FILES; i++)
      lookup_count[i] = 0;
    if (set == "workload") begin
      read_lookups(set, FILE_IPV4, "lookups_ipv4");
      read_lookups(set, FILE_IPV6, "lookups_ipv6");
      read_lookups(set, FILE_LATENCY_IPV4, "lookups_latency_ipv4");
      read_lookups(set, FILE_LATENCY_IPV6, "lookups_latency_ipv6");
    end else begin
      read_lookups(set, FILE_DIRECTED, "lookups_directed");
    end
    if (set == "rewrite") begin
      read_lookups(set, FILE_AFTER, "lookups_after");
      $readmemh({folder, "node_after.hex"}, node_after);
      $readmemh({folder, "result_after.hex"}, result_after);
    end
    for (int i = 0; i < 256; i++)
      if (mode_file[i] > 4'd2) begin
        fail($sformatf("mode.hex line %0d holds %0d", i, mode_file[i]));
        mode_file[i] = 4'd1;
      end
  endfunction

  // Writes every node and result word, then the modes that differ from 1. The two
  // ports run in parallel because they are independent until lookups start. Runs
  // with core resets take the set's modes for the first interfaces only, so that
  // restoring them after each reset costs few APB writes.
  task automatic load_tables(input string set, input int mode_interfaces = 256);
    read_set(set);
    for (int i = mode_interfaces; i < 256; i++)
      mode_file[i] = 4'd1;
    update_gap_watch = 1'b1;
    update_gap_started = 1'b0;
    update_gap_max = 0;
    update_gap_min = 1000000;
    fork
      begin
        for (int pointer = 0; pointer < 4096; pointer++)
          write_node(pointer, node_file[pointer]);
        for (int word = 0; word < 1024; word++)
          write_result(word, result_file[word]);
      end
      restore_modes();
    join
    wait_cycles(2);
    update_gap_watch = 1'b0;

    // writes back to back take their bank in the next cycle
    if (update_gap_min != 2 || update_gap_max != 2)
      fail($sformatf("table writes were accepted every %0d to %0d cycles, expected 2",
                     update_gap_min, update_gap_max));
    apb_write(ADDR_CONTROL, 32'd1);
  endtask

  // Writes the modes of the loaded set that differ from the reset value.
  task automatic restore_modes();
    for (int i = 0; i < 256; i++)
      if (mode_file[i] != 4'd1)
        apb_write(ADDR_MODE + 12'(4 * i), {30'd0, mode_file[i][1:0]});
  endtask

  // Software's restart after a core reset: the modes again, then lookups on.
  task automatic restore_after_core_reset();
    apb_expect(ADDR_CONTROL, 32'd0, "CONTROL after a core reset");
    restore_modes();
    apb_write(ADDR_CONTROL, 32'd1);
  endtask

  // Interface whose mode in the loaded set is the given one, or -1.
  function automatic int interface_with_mode(input int mode);
    for (int i = 0; i < 256; i++)
      if (int'(mode_file[i]) == mode)
        return i;
    return -1;
  endfunction

  // Checks the bench walker against the records of one file, over node_image.
  function automatic int walker_mismatches(input int slot);
    int mismatches = 0;
    for (int i = 0; i < lookup_count[slot]; i++) begin
      logic [255:0] record = lookups[slot][i];
      logic [22:0]  source = walk(record[255:192], record[127]);
      logic [22:0]  destination = walk(record[191:128], record[127]);
      if (source != record_source(record) ||
          {destination[22], destination[20:0]} != record_destination(record)) begin
        if (mismatches < 3)
          $display("note: bench walker differs from record %0d of file %0d", i, slot);
        mismatches++;
      end
    end
    return mismatches;
  endfunction

  // True when either walk of a record reads a node word of the given row.
  function automatic bit reads_row(input logic [255:0] record, input int row);
    bit found = 1'b0;
    void'(walk(record[255:192], record[127]));
    for (int k = 0; k < walk_path_length; k++)
      if (int'(walk_path[k][11:4]) == row)
        found = 1'b1;
    void'(walk(record[191:128], record[127]));
    for (int k = 0; k < walk_path_length; k++)
      if (int'(walk_path[k][11:4]) == row)
        found = 1'b1;
    return found;
  endfunction

  // traffic streams

  task automatic stream(input int slot, input int first, input int count, input int gap_percent);
    for (int i = 0; i < count; i++) begin
      if (gap_percent > 0 && $urandom_range(99) < gap_percent)
        wait_cycles($urandom_range(1, 4));
      send_record(lookups[slot][(first + i) % lookup_count[slot]]);
    end
  endtask

  // cycles per transfer between requests first + skip and last - skip
  function automatic real rate_over(input int first_sequence, input int count, input int skip);
    int low = first_sequence + skip;
    int high = first_sequence + count - 1 - skip;
    if (high <= low)
      return 0.0;
    return real'(sent_cycle_of[high % SEQUENCE_SPAN] - sent_cycle_of[low % SEQUENCE_SPAN]) /
           real'(high - low);
  endfunction

  // tests

  task automatic test_workload();
    int  first;
    real ipv4_rate;
    real ipv6_rate;
    load_tables("workload");
    $display("FIGURE slots %0d", n_slots);

    first = next_sequence;
    stream(FILE_IPV4, 0, lookup_count[FILE_IPV4], 0);
    drain(20000);
    ipv4_rate = rate_over(first, lookup_count[FILE_IPV4], n_slots);

    first = next_sequence;
    stream(FILE_IPV6, 0, lookup_count[FILE_IPV6], 0);
    drain(20000);
    ipv6_rate = rate_over(first, lookup_count[FILE_IPV6], n_slots);

    if (lookup_count[FILE_IPV4] <= 2 * n_slots + 1 || lookup_count[FILE_IPV6] <= 2 * n_slots + 1)
      fail("too few workload records for a steady window");
    $display("FIGURE ipv4_cycles_per_pair %0.2f", ipv4_rate);
    $display("FIGURE ipv6_cycles_per_pair %0.2f", ipv6_rate);
  endtask

  // One pair at a time. Returns the largest latency and the largest step between
  // consecutive walk lengths. The step is taken from the shortest latency of each
  // length, because a pair whose two results share a result bank reads the second
  // one a cycle later, which is no part of the trie step.
  task automatic measure_latency(input int slot, input int lengths, output int largest,
                                 output int step);
    int longest [13];
    int shortest [13];
    for (int length = 0; length <= 12; length++) begin
      longest[length] = -1;
      shortest[length] = 1000000;
    end
    largest = 0;
    step = 0;
    for (int i = 0; i < lookup_count[slot]; i++) begin
      logic [255:0] record = lookups[slot][i];
      int           sequence_number = next_sequence;
      int           length = record_length(record);
      int           latency;
      if (record[73:70] != record[69:66])
        fail($sformatf("latency record %0d has walks of different lengths", i));
      send_record(record);
      drain(2000);
      latency = latency_of[sequence_number % SEQUENCE_SPAN];
      if (latency > largest)
        largest = latency;
      if (length >= 1 && length <= 12 && latency > longest[length])
        longest[length] = latency;
      if (length >= 1 && length <= 12 && latency < shortest[length])
        shortest[length] = latency;
      wait_cycles(3);
    end
    for (int length = 1; length <= lengths; length++)
      if (longest[length] < 0)
        fail($sformatf("no latency record with walk length %0d", length));
    for (int length = 1; length < lengths; length++)
      if (longest[length] >= 0 && longest[length + 1] >= 0 &&
          shortest[length + 1] - shortest[length] > step)
        step = shortest[length + 1] - shortest[length];
    for (int length = 1; length <= lengths; length++)
      $display("latency walk length %0d: %0d to %0d cycles", length, shortest[length],
               longest[length]);
  endtask

  task automatic test_latency();
    int ipv4_latency;
    int ipv6_latency;
    int ipv4_step;
    int ipv6_step;
    load_tables("workload");
    measure_latency(FILE_LATENCY_IPV4, 5, ipv4_latency, ipv4_step);
    measure_latency(FILE_LATENCY_IPV6, 12, ipv6_latency, ipv6_step);
    $display("FIGURE ipv4_pair_latency_cycles %0d", ipv4_latency);
    $display("FIGURE ipv6_pair_latency_cycles %0d", ipv6_latency);
    $display("FIGURE trie_step_cycles %0d", ipv4_step > ipv6_step ? ipv4_step : ipv6_step);
  endtask

  task automatic test_directed();
    int          interface_of_mode [3];
    int          refused = 0;
    logic [31:0] rdata;
    load_tables("directed");
    for (int mode = 0; mode < 3; mode++) begin
      interface_of_mode[mode] = interface_with_mode(mode);
      if (interface_of_mode[mode] < 0)
        fail($sformatf("directed set has no interface in mode %0d", mode));
    end

    // one at a time, on the record's own interface
    for (int i = 0; i < lookup_count[FILE_DIRECTED]; i++) begin
      send_record(lookups[FILE_DIRECTED][i]);
      drain(2000);
    end

    // every record in every mode, back to back, with refused requests among them
    for (int i = 0; i < lookup_count[FILE_DIRECTED]; i++)
      for (int mode = 0; mode < 3; mode++) begin
        if ($urandom_range(9) == 0)
          wait_cycles($urandom_range(1, 3));
        if (interface_of_mode[mode] >= 0)
          send_request(lookups[FILE_DIRECTED][i], interface_of_mode[mode], 11'd0, 1'b0);
        if ((i * 3 + mode) % 7 == 3) begin
          send_request(lookups[FILE_DIRECTED][i], -1, 11'(1 << ((i + mode) % 11)), 1'b0);
          refused++;
        end
      end
    send_request(lookups[FILE_DIRECTED][0], -1, 11'h7FF, 1'b0);
    refused++;
    drain(5000);

    // back to back on their own interfaces
    for (int i = 0; i < lookup_count[FILE_DIRECTED]; i++)
      send_record(lookups[FILE_DIRECTED][i]);
    drain(5000);

    apb_read(ADDR_REQ_REFUSED, rdata);
    if (rdata != 32'(refused))
      fail($sformatf("REQ_REFUSED reads %0d after %0d refused requests", rdata, refused));
    apb_expect(ADDR_UPD_REFUSED, 32'd0, "UPD_REFUSED");

    // Root entries in every bank and lane, with results in result words 1009 to 1019, so
    // the high bits of the result field are 1 in every lane of every bank. The root words
    // of 240.0.0.0/6 hold only the default route in this set and are restored afterwards.
    begin
      logic [127:0] root_words [16];
      logic [127:0] result_words [11];
      logic [255:0] record;
      for (int bank = 0; bank < 16; bank++)
        root_words[bank] = '0;
      for (int word = 0; word < 11; word++)
        result_words[word] = '0;
      for (int k = 0; k < 64; k++) begin
        logic [9:0] word = 10'(1019 - k / 6);
        root_words[k / 4][32 * (k % 4) +: 32] = {4'd0, 1'b0, 1'b1, word, 3'(k % 6), 13'd0};
        result_words[1019 - int'(word)][21 * (k % 6) +: 21] = 21'h1B0000 | 21'(k);
      end
      for (int word = 0; word < 11; word++)
        write_result(1019 - word, result_words[word]);
      for (int bank = 0; bank < 16; bank++)
        write_node(960 + bank, root_words[bank]);
      for (int k = 0; k < 64; k++) begin
        record = '0;
        record[255:224] = {12'(3840 + k), 20'h5A5A5};
        record[191:160] = {12'(3840 + (k + 1) % 64), 20'hA5A5A};
        record[126:119] = 8'd1;
        send_request(record, -1, 11'd0, 1'b1);
      end
      drain(5000);
      for (int bank = 0; bank < 16; bank++)
        write_node(960 + bank, node_file[960 + bank]);
      for (int word = 1009; word <= 1019; word++)
        write_result(word, result_file[word]);
    end
  endtask

  // Rewrites the words that differ between the two images of the rewrite set.
  task automatic write_differences(input bit to_after, output int words, output int cleared);
    words = 0;
    cleared = 0;
    for (int pointer = 0; pointer < 4096; pointer++)
      if (node_file[pointer] != node_after[pointer]) begin
        write_node(pointer, to_after ? node_after[pointer] : node_file[pointer]);
        words++;
        if ((node_after[pointer] & ~node_file[pointer]) == 128'd0)
          cleared++;
      end
    for (int word = 0; word < 1024; word++)
      if (result_file[word] != result_after[word]) begin
        write_result(word, to_after ? result_after[word] : result_file[word]);
        words++;
        if ((result_after[word] & ~result_file[word]) == 128'd0)
          cleared++;
      end
  endtask

  task automatic test_rewrite();
    int  words;
    int  cleared;
    bit  writer_done;
    int  passes;
    load_tables("rewrite", 32);

    // before
    stream(FILE_DIRECTED, 0, lookup_count[FILE_DIRECTED], 20);
    drain(5000);

    // rewrite so that bits clear, fence, then the new walk results
    write_differences(1'b1, words, cleared);
    fence();
    if (words == 0 || cleared == 0)
      fail($sformatf("rewrite set changes %0d words, %0d of them only by clearing bits",
                     words, cleared));
    $display("rewrite: %0d words changed, %0d only by clearing bits", words, cleared);
    stream(FILE_AFTER, 0, lookup_count[FILE_AFTER], 20);
    drain(5000);

    // Lookups and single-word writes meet while traffic runs. A fence follows each
    // write, so no walk spans two writes and the bench walker's states bound it.
    if (walker_mismatches(FILE_AFTER) != 0)
      fail("bench walker disagrees with the lookups_after records");
    writer_done = 1'b0;
    passes = 0;
    fork
      begin
        for (int pointer = 0; pointer < 4096; pointer++)
          if (node_file[pointer] != node_after[pointer]) begin
            write_node(pointer, node_file[pointer]);
            fence();
            wait_cycles($urandom_range(0, 20));
            write_node(pointer, node_after[pointer]);
            fence();
            wait_cycles($urandom_range(0, 20));
          end
        for (int word = 0; word < 1024; word++)
          if (result_file[word] != result_after[word]) begin
            write_result(word, result_file[word]);
            fence();
            wait_cycles($urandom_range(0, 20));
            write_result(word, result_after[word]);
            fence();
            wait_cycles($urandom_range(0, 20));
          end
        writer_done = 1'b1;
      end
      begin
        while (!writer_done || passes < 2) begin
          for (int i = 0; i < lookup_count[FILE_AFTER]; i++) begin
            if ($urandom_range(3) == 0)
              wait_cycles($urandom_range(1, 3));
            send_request(lookups[FILE_AFTER][i], -1, 11'd0, 1'b1);
          end
          passes++;
        end
      end
    join
    drain(5000);

    // after the last fence, exactly the new results
    stream(FILE_AFTER, 0, lookup_count[FILE_AFTER], 0);
    drain(5000);

    scan_enable_check(FILE_AFTER);
  endtask

  // Holds scan_en high for 400 cycles of random traffic on the request and update
  // ports, resets both domains, and looks up one file against the tables as they
  // were. The random updates are mostly writes aimed at the words that these
  // lookups read, so a write that reaches an SRAM changes some result.
  task automatic scan_enable_check(input int slot);
    int           targets [$];
    logic [255:0] record;
    for (int i = 0; i < lookup_count[slot]; i++) begin
      record = lookups[slot][i];
      for (int side = 0; side < 2; side++) begin
        void'(walk(side == 0 ? record[255:192] : record[191:128], record[127]));
        for (int k = 0; k < walk_path_length; k++)
          targets.push_back(256 * int'(walk_path[k][3:0]) + int'(walk_path[k][11:4]));
        if (walk_result_valid)
          targets.push_back(256 * (16 + int'(walk_result_word[1:0])) + int'(walk_result_word[9:2]));
      end
    end

    wait_cycles(20);
    scan_window = 1'b1;
    apb_scan_window = 1'b1;
    scan_out_seen = 1'b0;
    scan_en = 1'b1;
    for (int k = 0; k < 400; k++) begin
      int target = targets[$urandom_range(targets.size() - 1)];
      req_valid <= 1'($urandom_range(1));
      req_data <= {$urandom, $urandom, $urandom, $urandom, $urandom};
      upd_valid <= 1'($urandom_range(1));
      upd_data <= {$urandom_range(3) == 0 ? 3'($urandom) : OP_WRITE, 5'(target / 256),
                   8'(target % 256), $urandom, $urandom, $urandom, $urandom};
      wait_cycles(1);
    end
    req_valid <= 1'b0;
    upd_valid <= 1'b0;
    wait_cycles(8);

    // The ports are judged again once rst_n has been low for a few edges with scan_en
    // low. presetn clears the APB read data, which the open clock gates loaded while
    // scan_en was high.
    scan_en = 1'b0;
    rst_n = 1'b0;
    fork
      pulse_apb_reset();
      begin
        wait_cycles(5);
        scan_window = 1'b0;
        wait_cycles(3);
      end
    join
    leave_clk_edge();
    rst_n = 1'b1;
    wait_core_out_of_reset();
    apb_scan_window = 1'b0;

    // In a netlist with scan chains the flip-flops shifted, and the first cycles after
    // scan_en falls act as a capture, which may write the SRAMs. The tables are then
    // written again, and only the shift itself is judged, by the scan shift test.
    if (scan_out_seen) begin
      $display("note: scan_out toggled, so the tables are written again after the shift");
      for (int pointer = 0; pointer < 4096; pointer++)
        write_node(pointer, node_image[pointer]);
      for (int word = 0; word < 1024; word++)
        write_result(word, result_image[word]);
    end
    restore_after_core_reset();
    stream(slot, 0, lookup_count[slot], 0);
    drain(5000);
    $display("scan: %0d lookups after 400 cycles with scan_en high", lookup_count[slot]);
  endtask

  task automatic test_fence();
    int          chosen [$];
    int          cleared_nodes [$];
    int          cleared_results [$];
    int          received;
    logic [31:0] rdata;
    bit          background_done;
    load_tables("workload");
    if (walker_mismatches(FILE_IPV6) + walker_mismatches(FILE_IPV4) != 0)
      fail("bench walker disagrees with the workload records");

    // the longest IPv6 walks
    for (int length = 12; length >= 1 && chosen.size() < n_slots; length--)
      for (int i = 0; i < lookup_count[FILE_IPV6] && chosen.size() < n_slots; i++)
        if (record_length(lookups[FILE_IPV6][i]) == length)
          chosen.push_back(i);

    // Fill the slots from idle, so every chosen lookup holds a slot at the fence,
    // then clear the words they read the moment the fence completes.
    foreach (chosen[i])
      send_record(lookups[FILE_IPV6][chosen[i]]);
    wait_cycles(4);
    for (int i = chosen.size() - 1; i >= 0; i--) begin
      logic [255:0] record = lookups[FILE_IPV6][chosen[i]];
      void'(walk(record[255:192], 1'b1));
      if (walk_result_valid)
        cleared_results.push_back(int'(walk_result_word));
      if (walk_path_length > 1)
        cleared_nodes.push_back(int'(walk_path[walk_path_length - 1]));
      void'(walk(record[191:128], 1'b1));
      if (walk_result_valid)
        cleared_results.push_back(int'(walk_result_word));
      if (walk_path_length > 1)
        cleared_nodes.push_back(int'(walk_path[walk_path_length - 1]));
    end
    background_done = 1'b0;
    fork
      begin
        fence();
        foreach (cleared_results[i])
          write_result(cleared_results[i], 128'd0);
        foreach (cleared_nodes[i])
          write_node(cleared_nodes[i], 128'd0);
        background_done = 1'b1;
      end
      begin
        wait_cycles(6);
        for (int i = 0; !background_done; i++) begin
          send_request(lookups[FILE_IPV4][i % lookup_count[FILE_IPV4]], -1, 11'd0, 1'b1);
        end
      end
    join
    $display("fence: held the update port for %0d cycles with %0d lookups in slots", fence_hold,
             chosen.size());
    drain(5000);

    // restore the table
    foreach (cleared_results[i])
      write_result(cleared_results[i], result_file[cleared_results[i]]);
    foreach (cleared_nodes[i])
      write_node(cleared_nodes[i], node_file[cleared_nodes[i]]);
    fence();

    // A fence stays held while finished lookups wait for credits.
    credit_release = 0;
    fork
      stream(FILE_IPV6, 0, 3 * n_slots + 2 * result_credits, 0);
      begin
        wait_cycles(200);
        received = results_received;
        fork
          fence();
          begin
            wait_cycles(300);
            apb_read(ADDR_STATUS, rdata);
            if (rdata[8] !== 1'b1 || int'(rdata[4:0]) != n_slots || rdata[31:9] != 0 ||
                rdata[7:5] != 0)
              fail($sformatf("STATUS reads %h with a fence held and every slot busy", rdata));
            if (results_received != received)
              fail("results sent beyond the credits held");
            credit_release = -1;
          end
        join
      end
    join
    drain(10000);
    apb_expect(ADDR_STATUS, 32'd0, "STATUS when idle");

    // a fence without lookups completes at once
    fence();
    send_update(OP_WRITE, 5'd0, 8'd0, node_file[0]);
    wait_cycles(1);
    if (fence_hold > 4)
      fail($sformatf("idle fence held the update port for %0d cycles", fence_hold));

    // reserved ops and targets aimed at the root words in use
    for (int i = 0; i < 18; i++) begin
      logic [255:0] record = lookups[FILE_IPV4][i];
      logic [11:0]  pointer = {2'b00, record[255:246]};
      if (i < 6)
        send_update(3'(2 + i), 5'(pointer[3:0]), pointer[11:4], 128'd0);
      else
        send_update(OP_WRITE, 5'(20 + (i - 6)), pointer[11:4], 128'd0);
    end
    fence();
    apb_expect(ADDR_UPD_REFUSED, 32'd18, "UPD_REFUSED");
    stream(FILE_IPV4, 0, 200, 10);
    stream(FILE_IPV6, 0, 50, 10);
    drain(10000);
    apb_write(ADDR_UPD_REFUSED, 32'hFFFF_FFFF);
    apb_expect(ADDR_UPD_REFUSED, 32'd0, "UPD_REFUSED after a clear");
  endtask

  task automatic test_credits();
    int first;
    int received;
    load_tables("workload");

    // no credits returned: exactly the credits held are used
    credit_release = 0;
    received = results_received;
    fork
      stream(FILE_IPV4, 0, 2 * n_slots + 4 * result_credits, 0);
      begin
        wait_cycles(600);
        if (results_received - received != result_credits)
          fail($sformatf("%0d results sent with %0d credits and none returned",
                         results_received - received, result_credits));

        // late credits, in bursts
        for (int burst = 0; burst < 12; burst++) begin
          int count = $urandom_range(1, 5);
          int waiting = outstanding;
          received = results_received;
          credit_release = count;
          wait_cycles(count + 80);
          if (waiting >= count && results_received - received != count)
            fail($sformatf("%0d results after a burst of %0d credits", results_received - received,
                           count));
          wait_cycles($urandom_range(0, 30));
        end
        credit_release = -1;
      end
    join
    drain(10000);

    // slow trickle, one credit every few cycles
    fork
      stream(FILE_IPV6, 0, 100, 0);
      begin
        for (int i = 0; i < 120; i++) begin
          credit_release = 1;
          wait_cycles($urandom_range(2, 8));
        end
        credit_release = -1;
      end
    join
    drain(10000);

    // throughput resumes
    first = next_sequence;
    stream(FILE_IPV4, 100, 400, 0);
    drain(10000);
    $display("credits: %0.2f cycles per IPv4 pair after starvation",
             rate_over(first, 400, n_slots));
  endtask

  // Drops the core reset at an odd time and holds it for the given edges.
  task automatic pulse_core_reset(input int edges);
    #(period_ns * 0.31);
    leave_clk_edge();
    rst_n = 1'b0;
    wait_cycles(edges);
    #(period_ns * 0.43);
    leave_clk_edge();
    rst_n = 1'b1;
  endtask

  // Returns just after the edge at which the core leaves reset.
  task automatic wait_core_out_of_reset();
    wait (rst_n === 1'b1);
    wait_cycles(2);
  endtask

  task automatic check_after_reset(input int short_slot, input int long_slot);
    int          received;
    logic [31:0] rdata;
    apb_expect(ADDR_ID, ID_VALUE, "ID after a core reset");
    apb_expect(ADDR_REQ_REFUSED, 32'd0, "REQ_REFUSED after a core reset");
    apb_expect(ADDR_UPD_REFUSED, 32'd0, "UPD_REFUSED after a core reset");
    for (int i = 0; i < 256; i += 37)
      check_mode(i);

    // exactly the full credit count
    credit_release = 0;
    received = results_received;
    fork
      stream(short_slot, 300, n_slots + 2 * result_credits, 0);
      begin
        wait_cycles(400);
        if (results_received - received != result_credits)
          fail($sformatf("%0d results after a core reset with no credits returned, expected %0d",
                         results_received - received, result_credits));
        credit_release = -1;
      end
    join
    drain(5000);

    // every slot usable
    stream(long_slot, 200, 4 * n_slots, 0);
    drain(5000);
    apb_read(ADDR_STATUS, rdata);
    if (rdata != 32'd0)
      fail($sformatf("STATUS reads %h when idle after a core reset", rdata));
  endtask

  task automatic test_core_reset();
    int request_tag;
    int update_edge;
    load_tables("workload", 32);

    // a refused request and update, so the counters are not 0
    send_request(lookups[FILE_IPV4][0], -1, 11'h001, 1'b0);
    send_update(3'd7, 5'd0, 8'd0, 128'd0);
    drain(2000);
    for (int i = 0; i < 256; i += 37)
      check_mode(i);

    // Reset with the result queue full, every slot busy and a fence held. Credits
    // toggle during the reset and must be ignored. The stream's next request waits
    // with req_valid high until lookups are enabled again.
    credit_release = 0;
    fork
      stream(FILE_IPV4, 0, 3 * n_slots + 3 * result_credits, 0);
      begin
        wait_cycles(300);
        fence();
        wait_cycles(20);
        credit_in_reset = 1'b1;
        pulse_core_reset(6);
        wait_core_out_of_reset();
        credit_in_reset = 1'b0;
        credit_release = -1;
        restore_after_core_reset();
      end
    join
    drain(5000);
    check_after_reset(FILE_IPV4, FILE_IPV6);

    // An update offered during the reset goes in at the first edge after it. A
    // request offered with it stays valid and goes in at the first edge with
    // req_ready high, once lookups are enabled.
    fork
      pulse_core_reset(4);
      begin
        wait_cycles(4);
        send_record(lookups[FILE_IPV4][5]);
        request_tag = last_tag;
      end
      begin
        wait_cycles(4);
        send_update(OP_WRITE, 5'd3, 8'd0, node_file[3]);
      end
      begin
        wait (rst_n === 1'b0);
        wait_core_out_of_reset();
        restore_after_core_reset();
      end
    join
    wait_cycles(1);
    update_edge = update_cycle;
    if (tag_sent_cycle[request_tag] != first_ready_cycle ||
        tag_sent_cycle[request_tag] <= first_edge_after_reset)
      fail($sformatf("request offered during the reset went in at cycle %0d, req_ready first high at %0d, first edge out of reset %0d",
                     tag_sent_cycle[request_tag], first_ready_cycle, first_edge_after_reset));
    if (update_edge != first_edge_after_reset)
      fail($sformatf("update offered during the reset went in at cycle %0d, first edge out of reset %0d",
                     update_edge, first_edge_after_reset));
    drain(2000);

    // shortest reset in mid-traffic, with credits flowing
    fork
      stream(FILE_IPV6, 0, 200, 0);
      begin
        wait_cycles($urandom_range(120, 180));
        pulse_core_reset(2);
        wait_core_out_of_reset();
        restore_after_core_reset();
      end
    join
    drain(5000);
    check_after_reset(FILE_IPV4, FILE_IPV6);
    if (reset_count != 3)
      fail($sformatf("%0d core resets seen, expected 3", reset_count));

    // A refused update leaves its row and data in the update port, and a core reset must
    // not write them. The row holds depth-12 nodes, and every key that reads a word of it
    // is looked up after the reset.
    send_update(3'd2, 5'd7, 8'd128, 128'd0);
    wait_cycles(10);
    pulse_core_reset(4);
    wait_core_out_of_reset();
    restore_after_core_reset();
    for (int slot = FILE_IPV4; slot <= FILE_IPV6; slot++)
      for (int i = 0; i < lookup_count[slot]; i++)
        if (reads_row(lookups[slot][i], 128))
          send_record(lookups[slot][i]);
    drain(5000);

    // Core reset alone during a table change, with ingress 7 permitting the default
    // route. The change clears the root words of some keys that resolve to the default
    // route. Software then restores the modes, rewrites the changed words and enables
    // lookups, while a request from ingress 7 waits with req_valid high.
    begin
      logic [255:0] defaults [$];
      int           changed [$];
      logic [255:0] record;
      int           pointer;
      for (int slot = FILE_IPV4; slot <= FILE_IPV6; slot++)
        for (int i = 0; i < lookup_count[slot]; i++) begin
          record = lookups[slot][i];
          if (record_source(record)[21] &&
              verdict_of(2'd1, 1'b0, record_source(record), record_destination(record)) !=
              verdict_of(2'd2, 1'b0, record_source(record), record_destination(record)))
            defaults.push_back(record);
        end
      if (defaults.size() == 0) begin
        fail("no workload record whose source resolves to the default route");
        defaults.push_back(lookups[FILE_IPV4][0]);
      end
      foreach (defaults[k]) begin
        bit known = 1'b0;
        pointer = int'({defaults[k][127], defaults[k][255:246]});
        foreach (changed[j])
          if (changed[j] == pointer)
            known = 1'b1;
        if (changed.size() < 3 && !known)
          changed.push_back(pointer);
      end

      apb_write(ADDR_MODE + 12'(4 * 7), 32'd2);
      send_request(defaults[0], 7, 11'd0, 1'b0);
      drain(2000);
      foreach (changed[k])
        write_node(changed[k], 128'd0);
      pulse_core_reset(4);
      wait_core_out_of_reset();

      apb_expect(ADDR_MODE + 12'(4 * 7), 32'd1, "MODE[7] after a core reset");
      for (int i = 0; i < 256; i += 51)
        check_mode(i);
      apb_expect(ADDR_CONTROL, 32'd0, "CONTROL after a core reset");
      fork
        send_request(defaults[0], 7, 11'd0, 1'b0);
        begin
          restore_modes();
          apb_write(ADDR_MODE + 12'(4 * 7), 32'd2);
          foreach (changed[k])
            write_node(changed[k], node_file[changed[k]]);
          apb_write(ADDR_CONTROL, 32'd1);
        end
      join
      foreach (defaults[k])
        send_request(defaults[k], 7, 11'd0, 1'b0);
      drain(5000);
      $display("core_reset: %0d lookups from ingress 7 with a default source after the reset",
               defaults.size() + 1);
    end
  endtask

  // Drops presetn at an odd time and holds it low over three pclk edges.
  task automatic pulse_apb_reset();
    @(posedge pclk);
    #(pclk_ns * 0.3);
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    #(pclk_ns * 0.6);
    presetn = 1'b1;
  endtask

  task automatic test_apb_reset();
    int          target;
    int          new_mode;
    int          refused;
    logic [31:0] rdata;
    bit          error;
    bit          abandoned;
    load_tables("directed", 32);
    send_request(lookups[FILE_DIRECTED][0], -1, 11'h400, 1'b0);
    drain(2000);
    target = interface_with_mode(2);
    new_mode = 0;

    // APB reset alone, during a mode write and during lookups. The traffic is a fixed
    // count of records, so the run time does not grow with the directed set.
    fork
      begin
        for (int i = 0; i < 960; i++) begin
          send_record(lookups[FILE_DIRECTED][i % lookup_count[FILE_DIRECTED]]);
          send_request(lookups[FILE_DIRECTED][i % lookup_count[FILE_DIRECTED]], target, 11'd0,
                       1'b0);
        end
      end
      begin
        wait_cycles(30);
        fork
          apb_access(1'b1, ADDR_MODE + 12'(4 * target), 32'(new_mode), rdata, error, abandoned);
          begin
            @(posedge pclk);
            @(posedge pclk);
            @(posedge pclk);
            #(pclk_ns * 0.3);
            presetn = 1'b0;
          end
        join
        repeat (3) @(posedge pclk);
        #(pclk_ns * 0.6);
        presetn = 1'b1;

        // An access in the first pclk cycle after the reset. A mode write cut by
        // the reset may or may not have been applied.
        mode_write_open[target] = 1'b0;
        apb_start_now = 1'b1;
        check_mode(target);
        apb_expect(ADDR_ID, ID_VALUE, "ID after an APB reset");
        check_mode(interface_with_mode(0));
        check_mode(interface_with_mode(1));
        apb_expect(ADDR_REQ_REFUSED, 32'd1, "REQ_REFUSED after an APB reset");
        apb_expect(ADDR_CONTROL, 32'd1, "CONTROL after an APB reset");
      end
    join
    drain(5000);

    // A core reset during an APB access. The access in flight may end either way,
    // the next one inside the reset must end with an error.
    fork
      apb_access(1'b0, ADDR_ID, 32'd0, rdata, error, abandoned);
      begin
        @(posedge pclk);
        @(posedge pclk);
        #(pclk_ns * 0.2);
        leave_clk_edge();
        rst_n = 1'b0;
      end
    join
    if (!error && rdata != ID_VALUE)
      fail($sformatf("ID read across a core reset returned %h", rdata));
    apb_expect_error(1'b0, ADDR_ID, 32'd0, "ID read during a core reset");
    apb_expect_error(1'b1, ADDR_MODE + 12'(4 * target), 32'd2, "MODE write during a core reset");
    apb_expect_error(1'b1, ADDR_CONTROL, 32'd1, "CONTROL write during a core reset");
    #(pclk_ns * 0.45);
    leave_clk_edge();
    rst_n = 1'b1;
    wait_core_out_of_reset();
    apb_start_now = 1'b1;
    apb_expect(ADDR_ID, ID_VALUE, "ID read in the first pclk cycle after a core reset");
    check_mode(target);
    restore_after_core_reset();
    check_after_reset(FILE_DIRECTED, FILE_DIRECTED);

    // CONTROL keeps either value across an APB reset
    apb_write(ADDR_CONTROL, 32'd0);
    pulse_apb_reset();
    apb_expect(ADDR_CONTROL, 32'd0, "CONTROL of 0 after an APB reset");
    apb_write(ADDR_CONTROL, 32'd1);
    pulse_apb_reset();
    apb_expect(ADDR_CONTROL, 32'd1, "CONTROL of 1 after an APB reset");

    // APB reset alone after completed accesses. The last access is a read of a value that
    // is not the ID, or a counter clear followed by refusals, and the toggles of both
    // halves are left in either state. The next reads must return fresh data, and the
    // clear must not be done again.
    for (int last = 0; last < 2; last++)
      for (int parity = 0; parity < 2; parity++) begin
        refused = 0;
        pulse_apb_reset();
        apb_write(ADDR_MODE + 12'(4 * target), 32'd2);
        apb_expect(ADDR_CONFIG, {19'd0, 5'(result_credits), 3'd0, 5'(n_slots)}, "CONFIG");
        if (parity == 1)
          apb_expect(ADDR_STATUS, 32'd0, "STATUS");
        if (last == 0) begin
          apb_expect(ADDR_MODE + 12'(4 * target), 32'd2, "MODE before an APB reset");
        end else begin
          apb_write(ADDR_REQ_REFUSED, 32'd0);
          for (int i = 0; i < 3; i++) begin
            send_request(lookups[FILE_DIRECTED][i], -1, 11'(1 << i), 1'b0);
            refused++;
          end
          drain(2000);
        end
        wait_cycles($urandom_range(0, 40));
        pulse_apb_reset();
        apb_expect(ADDR_ID, ID_VALUE, $sformatf("ID after an APB reset, %0d accesses before it",
                                                3 + parity));
        if (last == 1)
          apb_expect(ADDR_REQ_REFUSED, 32'(refused), "REQ_REFUSED after an APB reset");
        apb_expect(ADDR_MODE + 12'(4 * target), 32'd2, "MODE after an APB reset");
        apb_write(ADDR_MODE + 12'(4 * target), 32'd1);
      end

    // scan_mode holds the internal resets inactive, so presetn then resets neither half of
    // the crossing and the clear before it is not done again
    for (int parity = 0; parity < 2; parity++) begin
      pulse_apb_reset();
      if (parity == 1)
        apb_expect(ADDR_ID, ID_VALUE, "ID");
      apb_write(ADDR_REQ_REFUSED, 32'd0);
      for (int i = 0; i < 3; i++)
        send_request(lookups[FILE_DIRECTED][i], -1, 11'(1 << i), 1'b0);
      drain(2000);
      scan_mode = 1'b1;
      pulse_apb_reset();
      repeat (4) @(posedge pclk);
      scan_mode = 1'b0;
      apb_expect(ADDR_REQ_REFUSED, 32'd3, "REQ_REFUSED after presetn in scan mode");
    end
  endtask

  task automatic test_apb();
    logic [31:0] rdata;
    logic [31:0] config_value;
    int          target;
    int          racing [$];
    int          refused;
    bit          writer_done;
    int          value;
    int          sent;

    // reset values
    apb_expect(ADDR_ID, ID_VALUE, "ID");
    apb_read(ADDR_CONFIG, config_value);
    if (config_value != {19'd0, 5'(result_credits), 3'd0, 5'(n_slots)})
      fail($sformatf("CONFIG reads %h", config_value));
    apb_expect(ADDR_STATUS, 32'd0, "STATUS");
    apb_expect(ADDR_REQ_REFUSED, 32'd0, "REQ_REFUSED");
    apb_expect(ADDR_UPD_REFUSED, 32'd0, "UPD_REFUSED");
    apb_expect(ADDR_CONTROL, 32'd0, "CONTROL");
    for (int i = 0; i < 256; i++)
      apb_expect(ADDR_MODE + 12'(4 * i), 32'd1, $sformatf("MODE[%0d] at reset", i));

    // CONTROL takes bit 0 alone, and req_ready stays low while it is 0
    apb_write(ADDR_CONTROL, 32'hFFFF_FFFE);
    apb_expect(ADDR_CONTROL, 32'd0, "CONTROL after a write of FFFFFFFE");
    apb_write(ADDR_CONTROL, 32'hFFFF_FFFF);
    apb_expect(ADDR_CONTROL, 32'd1, "CONTROL after a write of FFFFFFFF");
    apb_write(ADDR_CONTROL, 32'd0);
    apb_expect(ADDR_CONTROL, 32'd0, "CONTROL after a write of 0");

    // read-only registers ignore writes
    apb_write(ADDR_ID, 32'hFFFF_FFFF);
    apb_write(ADDR_CONFIG, 32'h0000_0000);
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    apb_expect(ADDR_ID, ID_VALUE, "ID after a write");
    apb_expect(ADDR_CONFIG, config_value, "CONFIG after a write");
    apb_expect(ADDR_STATUS, 32'd0, "STATUS after a write");

    // errors
    apb_expect_error(1'b0, 12'h018, 32'd0, "read of 0x018");
    apb_expect_error(1'b1, 12'h018, 32'd0, "write of 0x018");
    apb_expect_error(1'b1, 12'h016, 32'd1, "unaligned write of CONTROL");
    apb_expect_error(1'b0, 12'h3FC, 32'd0, "read of 0x3FC");
    apb_expect_error(1'b0, 12'h800, 32'd0, "read of 0x800");
    apb_expect_error(1'b0, 12'hFFC, 32'd0, "read of 0xFFC");
    apb_expect_error(1'b0, 12'h002, 32'd0, "unaligned read of ID");
    apb_expect_error(1'b1, 12'h401, 32'd0, "unaligned write of MODE[0]");
    apb_expect_error(1'b1, 12'h806, 32'd0, "unaligned write of 0x806");
    apb_expect_error(1'b1, 12'h404, 32'd3, "write of mode 3 to MODE[1]");
    apb_expect_error(1'b1, 12'h7FC, 32'hFFFF_FFFF, "write of mode 3 to MODE[255]");
    apb_expect(12'h400, 32'd1, "MODE[0] after refused writes");
    apb_expect(12'h404, 32'd1, "MODE[1] after refused writes");
    apb_expect(12'h7FC, 32'd1, "MODE[255] after refused writes");

    // Every mode entry takes 0 or 2, neighbours apart, and is read back. The entries then
    // go back to 1 for the loads below, which the reads at reset have already seen.
    for (int i = 0; i < 256; i++)
      apb_write(ADDR_MODE + 12'(4 * i), i % 2 == 0 ? 32'd0 : 32'd2);
    for (int i = 0; i < 256; i++)
      apb_expect(ADDR_MODE + 12'(4 * i), i % 2 == 0 ? 32'd0 : 32'd2, $sformatf("MODE[%0d]", i));
    for (int i = 0; i < 256; i++)
      apb_write(ADDR_MODE + 12'(4 * i), 32'd1);

    // mode read and write, unused bits read as 0
    for (int i = 0; i < 256; i += 17) begin
      apb_write(ADDR_MODE + 12'(4 * i), 32'hFFFF_FF00 | 32'(i % 3));
      apb_expect(ADDR_MODE + 12'(4 * i), 32'(i % 3), $sformatf("MODE[%0d]", i));
    end

    load_tables("directed");

    // counters and their clear
    refused = 0;
    for (int i = 0; i < 5; i++) begin
      send_request(lookups[FILE_DIRECTED][i], -1, 11'(1 << (i + 4)), 1'b0);
      refused++;
    end
    send_update(3'd5, 5'd1, 8'd0, 128'd0);
    send_update(OP_WRITE, 5'd31, 8'd0, 128'd0);
    drain(2000);
    apb_expect(ADDR_REQ_REFUSED, 32'(refused), "REQ_REFUSED");
    apb_expect(ADDR_UPD_REFUSED, 32'd2, "UPD_REFUSED");
    apb_write(ADDR_REQ_REFUSED, 32'd0);
    apb_expect(ADDR_REQ_REFUSED, 32'd0, "REQ_REFUSED after a clear");
    apb_expect(ADDR_UPD_REFUSED, 32'd2, "UPD_REFUSED after REQ_REFUSED is cleared");
    apb_write(ADDR_UPD_REFUSED, 32'h1234_5678);
    apb_expect(ADDR_UPD_REFUSED, 32'd0, "UPD_REFUSED after a clear");

    // counting resumes after a clear that is the last access
    apb_write(ADDR_REQ_REFUSED, 32'hFFFF_FFFF);
    for (int i = 0; i < 3; i++)
      send_request(lookups[FILE_DIRECTED][i], -1, 11'(1 << (i + 8)), 1'b0);
    send_update(3'd6, 5'd0, 8'd0, 128'd0);
    drain(2000);
    wait_cycles(50);
    apb_expect(ADDR_REQ_REFUSED, 32'd3, "REQ_REFUSED counted after a clear");
    apb_expect(ADDR_UPD_REFUSED, 32'd1, "UPD_REFUSED counted after a clear");

    // records whose verdict depends on the mode
    for (int i = 0; i < lookup_count[FILE_DIRECTED]; i++) begin
      logic [255:0] record = lookups[FILE_DIRECTED][i];
      logic [23:0]  off = verdict_of(2'd0, 1'b0, record_source(record), record_destination(record));
      logic [23:0]  loose = verdict_of(2'd1, 1'b0, record_source(record), record_destination(record));
      logic [23:0]  loose_default = verdict_of(2'd2, 1'b0, record_source(record),
                                               record_destination(record));
      if (off != loose || loose != loose_default || off != loose_default)
        racing.push_back(i);
    end
    if (racing.size() == 0) begin
      fail("no directed record whose verdict depends on the mode");
      racing.push_back(0);
    end

    // mode writes racing requests of the same interface
    target = 77;
    writer_done = 1'b0;
    sent = 0;
    fork
      begin
        for (int i = 0; i < 12; i++) begin
          value = (i + 2) % 3;
          apb_write(ADDR_MODE + 12'(4 * target), 32'(value));
          repeat ($urandom_range(0, 3)) @(posedge pclk);
        end
        check_mode(target);
        writer_done = 1'b1;
      end
      begin
        while (!writer_done) begin
          send_request(lookups[FILE_DIRECTED][racing[sent % racing.size()]], target, 11'd0, 1'b0);
          sent++;
          if ($urandom_range(3) == 0)
            wait_cycles($urandom_range(1, 6));
        end
      end
    join
    drain(5000);
    $display("apb: %0d requests raced 12 mode writes on interface %0d", sent, target);

    // Ingress 7 changes from forbidding the default route to permitting it and back,
    // while keys that resolve to the default route stream in from it. Each result is
    // judged by its transfer cycle: before psel rose it has the old mode's verdict,
    // after the access ended the new one's, and in between either. A transfer on the
    // edge that ends the access is counted as in between.
    begin
      int  defaults [$];
      int  select_cycle [2];
      int  end_cycle [2];
      int  counts [5];
      bit  done;
      for (int i = 0; i < lookup_count[FILE_DIRECTED]; i++) begin
        logic [255:0] record = lookups[FILE_DIRECTED][i];
        if (verdict_of(2'd1, 1'b0, record_source(record), record_destination(record)) !=
            verdict_of(2'd2, 1'b0, record_source(record), record_destination(record)))
          defaults.push_back(i);
      end
      if (defaults.size() == 0) begin
        fail("no directed record whose verdict depends on the default route");
        defaults.push_back(0);
      end
      apb_write(ADDR_MODE + 12'(4 * 7), 32'd1);
      race_interface = 7;
      race_sent.delete();
      race_got.delete();
      race_source.delete();
      race_destination.delete();
      race_active = 1'b1;
      done = 1'b0;
      fork
        begin
          wait_cycles(150);
          apb_write(ADDR_MODE + 12'(4 * 7), 32'd2);
          select_cycle[0] = apb_select_cycle;
          end_cycle[0] = apb_end_cycle;
          wait_cycles(150);
          apb_write(ADDR_MODE + 12'(4 * 7), 32'd1);
          select_cycle[1] = apb_select_cycle;
          end_cycle[1] = apb_end_cycle;
          wait_cycles(150);
          done = 1'b1;
        end
        for (int k = 0; !done; k++)
          send_request(lookups[FILE_DIRECTED][defaults[k % defaults.size()]], 7, 11'd0, 1'b0);
      join
      drain(5000);
      race_active = 1'b0;

      for (int i = 0; i < 5; i++)
        counts[i] = 0;
      foreach (race_sent[n]) begin
        int          sent_cycle = race_sent[n];
        int          window;
        logic [23:0] mode_1 = verdict_of(2'd1, 1'b0, race_source[n], race_destination[n]);
        logic [23:0] mode_2 = verdict_of(2'd2, 1'b0, race_source[n], race_destination[n]);
        if (sent_cycle < select_cycle[0])
          window = 0;
        else if (sent_cycle <= end_cycle[0] + 1)
          window = 1;
        else if (sent_cycle < select_cycle[1])
          window = 2;
        else if (sent_cycle <= end_cycle[1] + 1)
          window = 3;
        else
          window = 4;
        counts[window]++;
        if ((window == 0 || window == 4) && race_got[n] != mode_1 ||
            window == 2 && race_got[n] != mode_2 ||
            (window == 1 || window == 3) && race_got[n] != mode_1 && race_got[n] != mode_2)
          fail($sformatf("request on ingress 7 sent at cycle %0d got verdict %0d adjacency %h, mode writes at cycles %0d to %0d and %0d to %0d",
                         sent_cycle, race_got[n][23:21], race_got[n][20:0], select_cycle[0],
                         end_cycle[0], select_cycle[1], end_cycle[1]));
      end
      $display("apb: mode race on ingress 7, %0d before, %0d during, %0d between, %0d during, %0d after the writes",
               counts[0], counts[1], counts[2], counts[3], counts[4]);
      if (counts[0] == 0 || counts[1] + counts[3] == 0 || counts[2] == 0 || counts[4] == 0)
        fail("mode race left a window without requests");

      // A mode write while requests wait inside the block. With no credit returned,
      // finished lookups hold every walk slot, so the last requests transferred before
      // req_ready stays low wait in the skid buffer, both of its entries in use, and
      // leave it only after a write has changed their interface's mode. They were
      // transferred before the access started, so they keep the old mode; the request
      // still waiting at the port is transferred after the access ended and sees the
      // new one. The scoreboard judges each result by the mode of its transfer.
      begin
        int  transfers;
        int  quiet;
        int  held;
        bit  stop;
        stop = 1'b0;
        credit_release = 0;
        fork
          for (int k = 0; !stop; k++)
            send_request(lookups[FILE_DIRECTED][defaults[k % defaults.size()]], 7, 11'd0, 1'b0);
          begin
            transfers = request_transfers;
            quiet = 0;
            while (quiet < 100) begin
              wait_cycles(1);
              if (request_transfers != transfers) begin
                transfers = request_transfers;
                quiet = 0;
              end else begin
                quiet++;
              end
            end
            held = outstanding;
            if (presented != 1)
              fail($sformatf("%0d requests waiting at the port with every slot held", presented));
            apb_write(ADDR_MODE + 12'(4 * 7), 32'd2);
            wait_cycles(20);
            if (request_transfers != transfers || outstanding != held)
              fail("a request moved while every slot was held without credits");
            stop = 1'b1;
            credit_release = -1;
          end
        join
        drain(5000);
        $display("apb: %0d lookups held inside the block while ingress 7 changed to mode 2", held);
        apb_write(ADDR_MODE + 12'(4 * 7), 32'd1);
      end
    end

    // Lookups off and on again in mid-traffic. No request goes in after the
    // CONTROL write of 0 has ended, and the lookups already accepted finish.
    fork
      stream(FILE_DIRECTED, 0, 200, 0);
      begin
        wait_cycles(100);
        apb_write(ADDR_CONTROL, 32'd0);
        wait_cycles(200);
        if (outstanding != 0 || presented != 1)
          fail($sformatf("%0d lookups in flight and %0d waiting, 200 cycles after lookups were disabled",
                         outstanding, presented));
        apb_expect(ADDR_STATUS, 32'd0, "STATUS with lookups disabled");
        apb_write(ADDR_CONTROL, 32'd1);
      end
    join
    drain(5000);

    // STATUS while lookups are in slots
    credit_release = 0;
    fork
      stream(FILE_DIRECTED, 0, 2 * n_slots + 2 * result_credits, 0);
      begin
        wait_cycles(300);
        apb_read(ADDR_STATUS, rdata);
        if (int'(rdata[4:0]) != n_slots || rdata[31:5] != 27'd0)
          fail($sformatf("STATUS reads %h with every slot busy", rdata));
        credit_release = -1;
      end
    join
    drain(5000);
    apb_expect(ADDR_STATUS, 32'd0, "STATUS when idle");
  endtask

  // Root word 300 holds the IPv4 root entries 1200 to 1203 (75.0.0.0/10), whose results
  // are lanes 0 to 3 of result word 700. Lane 3 carries the null adjacency.
  task automatic load_root_word();
    logic [127:0] root_word;
    logic [127:0] result_word;
    root_word = '0;
    result_word = '0;
    for (int lane = 0; lane < 4; lane++) begin
      root_word[32 * lane +: 32] = {4'd0, 1'b0, 1'b1, 10'd700, 3'(lane), 13'd0};
      result_word[21 * lane +: 21] = lane == 3 ? 21'd0 : 21'h0B0000 | 21'(lane);
    end
    write_node(300, root_word);
    write_result(700, result_word);
  endtask

  function automatic logic [255:0] root_word_record(input int source_lane, input int destination_lane);
    logic [255:0] record = '0;
    record[255:224] = {12'(1200 + source_lane), 20'($urandom)};
    record[191:160] = {12'(1200 + destination_lane), 20'($urandom)};
    return record;
  endfunction

  // Lookups on three interfaces while rst_n is low for 150 edges, with an update and
  // an ID read offered in the middle of the pulse. When the core does reset, the
  // first accesses after it and software's restart go in before the traffic ends.
  task automatic core_reset_under_traffic(output bit read_error, output logic [31:0] read_data);
    bit abandoned;
    fork
      for (int i = 0; i < 60; i++)
        send_request(root_word_record(i % 4, (i / 4) % 4), 1 + i % 3 * 8, 11'd0, 1'b1);
      begin
        wait_cycles(20);
        leave_clk_edge();
        rst_n = 1'b0;
        wait_cycles(150);
        leave_clk_edge();
        rst_n = 1'b1;
        if (!scan_mode) begin
          wait_core_out_of_reset();
          apb_start_now = 1'b1;
          apb_expect(ADDR_CONTROL, 32'd0, "CONTROL in the first pclk cycle after a core reset");
          apb_expect(ADDR_REQ_REFUSED, 32'd0, "REQ_REFUSED after a core reset");
          apb_expect(ADDR_UPD_REFUSED, 32'd0, "UPD_REFUSED after a core reset");
          apb_expect(ADDR_MODE + 12'(4 * 9), 32'd1, "MODE[9] after a core reset");
          restore_after_core_reset();
        end
      end
      begin
        wait_cycles(60);
        fork
          send_update(OP_WRITE, 5'd2, 8'd40, 128'h5CA4);
          apb_access(1'b0, ADDR_ID, 32'd0, read_data, read_error, abandoned);
        join
      end
    join
  endtask

  // scan_mode holds the core reset inactive, so rst_n then leaves lookups, counters,
  // modes and CONTROL alone, and the ports keep working. The same pulse is then
  // given with scan_mode low.
  task automatic test_scan_reset();
    logic [31:0] rdata;
    bit          error;
    int          resets;
    for (int i = 0; i < 256; i++)
      mode_file[i] = 4'd1;
    mode_file[9] = 4'd2;
    mode_file[17] = 4'd0;
    load_root_word();
    restore_modes();
    apb_write(ADDR_CONTROL, 32'd1);
    apb_write(ADDR_REQ_REFUSED, 32'd0);
    apb_write(ADDR_UPD_REFUSED, 32'd0);
    send_request(root_word_record(0, 1), 1, 11'h010, 1'b0);
    send_update(3'd4, 5'd0, 8'd0, 128'd0);
    drain(2000);

    // scan_mode high
    wait_cycles(3);
    scan_mode = 1'b1;
    resets = reset_count;
    core_reset_under_traffic(error, rdata);
    drain(2000);
    if (reset_count != resets)
      fail("core reset seen with scan_mode high");
    if (error || rdata != ID_VALUE)
      fail($sformatf("ID read with rst_n low and scan_mode high returned %h, error %0d", rdata,
                     error));
    apb_expect(ADDR_CONTROL, 32'd1, "CONTROL after rst_n with scan_mode high");
    apb_expect(ADDR_REQ_REFUSED, 32'd1, "REQ_REFUSED after rst_n with scan_mode high");
    apb_expect(ADDR_UPD_REFUSED, 32'd1, "UPD_REFUSED after rst_n with scan_mode high");
    apb_expect(ADDR_MODE + 12'(4 * 9), 32'd2, "MODE[9] after rst_n with scan_mode high");
    apb_expect(ADDR_MODE + 12'(4 * 17), 32'd0, "MODE[17] after rst_n with scan_mode high");
    wait_cycles(3);
    scan_mode = 1'b0;

    // scan_mode low
    resets = reset_count;
    core_reset_under_traffic(error, rdata);
    drain(2000);
    if (reset_count != resets + 1)
      fail("core reset not seen with scan_mode low");
    if (!error)
      fail("ID read with rst_n low and scan_mode low ended without an error");
    if (update_cycle != first_edge_after_reset)
      fail($sformatf("update offered during the reset went in at cycle %0d, first edge out of reset %0d",
                     update_cycle, first_edge_after_reset));
    for (int i = 0; i < 16; i++)
      send_request(root_word_record(i % 4, i / 4), 1 + i % 3 * 8, 11'd0, 1'b1);
    drain(2000);
  endtask

  // Root words 300 and 301, and 1324 and 1325 for IPv6, hold root entries 1200 to 1207.
  // Entries 1200 to 1203 have their results in result word 700, entries 1204 to 1207 in
  // result word 704, which is in the same result bank.
  task automatic load_reset_roots();
    for (int half = 0; half < 2; half++) begin
      logic [127:0] root_word = '0;
      logic [127:0] result_word = '0;
      for (int lane = 0; lane < 4; lane++) begin
        root_word[32 * lane +: 32] = {4'd0, 1'b0, 1'b1, 10'(700 + 4 * half), 3'(lane), 13'd0};
        result_word[21 * lane +: 21] = 21'h0C0000 | 21'(4 * half + lane + 1);
      end
      write_node(300 + half, root_word);
      write_node(1324 + half, root_word);
      write_result(700 + 4 * half, result_word);
    end
  endtask

  // Lookup of root entries 1200 + source and 1200 + destination, with the bench walker's
  // results in its record.
  function automatic logic [255:0] reset_record(input int source, input int destination,
                                                input bit ipv6);
    logic [255:0] record = '0;
    logic [22:0]  found;
    record[255:192] = {12'(1200 + source), 20'($urandom), 32'($urandom)};
    record[191:128] = {12'(1200 + destination), 20'($urandom), 32'($urandom)};
    record[127] = ipv6;
    record[126:119] = 8'd1;
    found = walk(record[255:192], ipv6);
    record[118:96] = found;
    found = walk(record[191:128], ipv6);
    record[95:74] = {found[22], found[20:0]};
    return record;
  endfunction

  // Sends one result towards res_valid and drops rst_n after edge start + offset, or not at
  // all. The start is the transfer edge of a lookup sent to an idle slice or, for a queued
  // result, the edge after which the bench raises res_credit for the head of a full output
  // queue. Returns whether the result came, and its edge counted from the start.
  task automatic meet_result(input logic [255:0] record, input bit queued, input bit with_reset,
                             input int offset, output bit came, output int result_edge);
    int received;
    int start;
    if (queued) begin
      credit_release = 0;
      for (int i = 0; i < result_credits + 4; i++)
        send_record(record);
      wait_cycles(80);
      received = results_received;
      start = cycle + 5;
      fork
        begin
          wait_cycles(4);
          credit_release = 1;
        end
        if (with_reset) begin
          wait_cycles(5 + offset);
          rst_n = 1'b0;
        end
      join
    end else begin
      received = results_received;
      send_record(record);
      start = cycle;
      if (with_reset) begin
        wait_cycles(offset);
        rst_n = 1'b0;
      end
    end

    if (with_reset) begin
      wait_cycles(4);
      rst_n = 1'b1;
      wait_core_out_of_reset();
      restore_after_core_reset();
    end else begin
      for (int waited = 0; results_received == received && waited < 200; waited++)
        wait_cycles(1);
    end
    came = results_received != received;
    result_edge = result_cycle - start;
    credit_release = -1;
    drain(2000);
  endtask

  // Without a reset the result comes on edge lead. With rst_n falling after edge offset the
  // core is in reset from edge offset + 2, so the result must come on edge lead when
  // lead <= offset + 2 and never otherwise. At offset = lead - 3 the result is registered
  // on the edge at which the core enters reset.
  task automatic result_reset_sweep(input logic [255:0] record, input bit queued,
                                    input string name);
    int lead;
    int first;
    bit came;
    int result_edge;
    meet_result(record, queued, 1'b0, 0, came, lead);
    if (!came) begin
      fail($sformatf("%s: no result without a reset", name));
      return;
    end
    first = queued || lead >= 5 ? lead - 5 : 0;
    for (int offset = first; offset <= lead; offset++) begin
      meet_result(record, queued, 1'b1, offset, came, result_edge);
      if (came != (lead <= offset + 2) || (came && result_edge != lead))
        fail($sformatf("%s: rst_n fell after edge %0d, and the result due on edge %0d %s", name,
                       offset, lead, came ? $sformatf("came on edge %0d", result_edge) :
                       "was dropped"));
    end
    $display("result_reset: %s, result on edge %0d, rst_n falling after edges %0d to %0d", name,
             lead, first, lead);
  endtask

  task automatic test_result_reset();
    for (int i = 0; i < 256; i++)
      mode_file[i] = 4'd1;
    load_reset_roots();
    for (int i = 0; i < 64; i++) begin
      lookups[FILE_IPV4][i] = reset_record(i % 8, i / 8, 1'b0);
      lookups[FILE_IPV6][i] = reset_record(i / 8, i % 8, 1'b1);
    end
    lookup_count[FILE_IPV4] = 64;
    lookup_count[FILE_IPV6] = 64;
    apb_write(ADDR_CONTROL, 32'd1);

    // straight from the verdict register
    // Two result words of one bank are read a cycle apart, which moves the result by one.
    for (int ipv6 = 0; ipv6 < 2; ipv6++) begin
      string family = ipv6 ? "IPv6" : "IPv4";
      result_reset_sweep(reset_record(0, 1, 1'(ipv6)), 1'b0, {family, ", one result word"});
      result_reset_sweep(reset_record(1, 5, 1'(ipv6)), 1'b0, {family, ", two result words"});
    end

    // from the output queue
    result_reset_sweep(reset_record(0, 2, 1'b0), 1'b1, "IPv4, from the output queue");

    check_after_reset(FILE_IPV4, FILE_IPV6);
  endtask

  // An APB master whose own reset is presetn through two flip-flops of pclk, as in the
  // slave. It keeps psel and penable high until the access ends or until its reset acts on
  // the third pclk edge after presetn falls. presetn falls before_end_ns ahead of the edge
  // on which the access would end, duration edges after its setup edge, or stays high for a
  // negative before_end_ns. end_edge counts from the setup edge to the end, or is -1, and
  // fall_edge to the last edge before the fall. Returns once the master has left reset.
  task automatic apb_access_into_reset(input bit write, input logic [11:0] address,
                                       input logic [31:0] wdata, input int duration,
                                       input real before_end_ns, output int end_edge,
                                       output int fall_edge, output logic [31:0] rdata,
                                       output bit error);
    int  ends = apb_ends;
    int  setup_edge;
    int  fell = -1;
    real end_time;
    end_edge = -1;
    rdata = 32'd0;
    error = 1'b0;
    @(posedge pclk);
    setup_edge = pclk_cycle + 1;
    end_time = $realtime + real'(1 + duration) * pclk_ns;
    #(pclk_ns * 0.2);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= wdata;
    fork
      if (before_end_ns >= 0.0) begin
        #(end_time - before_end_ns - $realtime);
        presetn = 1'b0;
        fell = pclk_cycle;
      end
      begin
        @(posedge pclk);
        #(pclk_ns * 0.2);
        apb_penable <= 1'b1;
        while (apb_ends == ends && (fell < 0 || pclk_cycle < fell + 3)) begin
          @(posedge pclk);
          #(pclk_ns * 0.2);
        end
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
      end
    join
    if (apb_ends != ends) begin
      end_edge = apb_end_edge - setup_edge;
      rdata = apb_end_rdata;
      error = apb_end_error;
    end
    fall_edge = fell < 0 ? -1 : fell - setup_edge;

    // presetn rises 0.6 pclk after the third edge
    if (fell >= 0) begin
      int rise;
      wait (pclk_cycle >= fell + 3);
      #(pclk_ns * 0.6);
      presetn = 1'b1;
      rise = pclk_cycle;
      wait (pclk_cycle >= rise + 2);
      #(pclk_ns * 0.2);
    end
  endtask

  // Sweeps the fall of presetn from the setup phase of one access to just before its end.
  // An access due on the first or second edge after the fall must end there as it would
  // without the reset, a later one must not end. Each reset is followed by an access to the
  // same register in the first pclk cycle after it. Mode writes alternate between 0 and 2.
  task automatic apb_reset_sweep(input bit write, input logic [11:0] address,
                                 input logic [31:0] value, input string name);
    real         phases [9] = '{0.005, 0.05, 0.2, 0.35, 0.5, 0.65, 0.8, 0.95, 0.995};
    int          index = int'(address[9:2]);
    int          duration;
    int          fall_edge;
    int          end_edge;
    int          points = 0;
    int          ended = 0;
    logic [31:0] rdata;
    bit          error;
    apb_access_into_reset(write, address, value, 0, -1.0, duration, fall_edge, rdata, error);
    if (duration < 2 || rdata !== (write ? 32'd0 : value) || error)
      fail($sformatf("%s without a reset ended on edge %0d with %h, error %0d", name, duration,
                     rdata, error));
    if (write)
      mode_mask[index] = 4'b0001 << value[1:0];

    for (int periods = 0; periods <= duration; periods++)
      foreach (phases[p]) begin
        real         before_end = (real'(periods) + phases[p]) * pclk_ns;
        logic [31:0] wdata = write ? (points % 2 == 0 ? 32'd0 : 32'd2) : 32'd0;
        logic [31:0] expected = write ? 32'd0 : value;
        int          due;
        if (before_end > (real'(duration) + 0.75) * pclk_ns)
          continue;
        if (write)
          mode_mask[index] = mode_mask[index] | (4'b0001 << wdata[1:0]);
        apb_access_into_reset(write, address, wdata, duration, before_end, end_edge, fall_edge,
                              rdata, error);
        due = duration - fall_edge;
        if (due <= 2 ? end_edge != duration || rdata !== expected || error : end_edge >= 0)
          fail($sformatf("%s with presetn falling %0.2f ns before its end, due on edge %0d after the fall: %s",
                         name, before_end, due, end_edge < 0 ? "abandoned" :
                         $sformatf("ended on edge %0d with %h, error %0d", end_edge - fall_edge,
                                   rdata, error)));
        if (write && end_edge >= 0)
          mode_mask[index] = 4'b0001 << wdata[1:0];
        points++;
        ended += int'(end_edge >= 0);

        apb_start_now = 1'b1;
        if (write)
          check_mode(index);
        else
          apb_expect(address, value, $sformatf("%s after an APB reset", name));
      end
    $display("apb_read_reset: %s, %0d edges from setup to end, %0d falls of presetn, %0d accesses ended",
             name, duration, points, ended);
  endtask

  // The core is not reset by presetn, so its counters, modes and CONTROL stay.
  task automatic test_apb_read_reset();
    apb_write(ADDR_CONTROL, 32'd1);
    send_request(root_word_record(0, 1), 1, 11'h020, 1'b0);
    send_update(3'd5, 5'd0, 8'd0, 128'd0);
    drain(2000);

    apb_reset_sweep(1'b0, ADDR_ID, ID_VALUE, "read of ID");
    apb_reset_sweep(1'b0, ADDR_MODE + 12'(4 * 20), 32'd1, "read of MODE[20]");
    apb_reset_sweep(1'b1, ADDR_MODE + 12'(4 * 9), 32'd2, "write of MODE[9]");

    // core state and lookups
    apb_expect(ADDR_CONTROL, 32'd1, "CONTROL after APB resets");
    apb_expect(ADDR_REQ_REFUSED, 32'd1, "REQ_REFUSED after APB resets");
    apb_expect(ADDR_UPD_REFUSED, 32'd1, "UPD_REFUSED after APB resets");
    send_request(root_word_record(2, 3), 1, 11'h020, 1'b0);
    drain(2000);
    apb_expect(ADDR_REQ_REFUSED, 32'd2, "REQ_REFUSED after a refused request");
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload":       test_workload();
      "latency":        test_latency();
      "directed":       test_directed();
      "rewrite":        test_rewrite();
      "fence":          test_fence();
      "credits":        test_credits();
      "core_reset":     test_core_reset();
      "apb_reset":      test_apb_reset();
      "apb":            test_apb();
      "scan_reset":     test_scan_reset();
      "result_reset":   test_result_reset();
      "apb_read_reset": test_apb_read_reset();
      default:          fail({"unknown test ", name});
    endcase
  endtask

  // top sequence

  initial begin
    read_settings();
    void'($urandom(seed));
    $display("bench: test %s, seed %0d, clk %0.3f ns, pclk %0.3f ns from %0.3f ns", test_name, seed,
             period_ns, pclk_ns, pclk_offset_ns);

    // inputs and bench state start known, also when gate-level runs fill variables
    rst_n = 1'b0;
    presetn = 1'b0;
    req_valid = 1'b0;
    req_data = '0;
    res_credit = 1'b0;
    upd_valid = 1'b0;
    upd_data = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    cycle = 0;
    checking = 1'b0;
    errors = 0;
    sync_1 = 1'b0;
    sync_2 = 1'b0;
    core_in_reset = 1'b1;
    was_in_reset = 1'b0;
    reset_count = 0;
    first_edge_after_reset = 0;
    reset_edge = 0;
    n_slots = 12;
    result_credits = 8;
    credit_count = 8;
    credit_returned_1 = 1'b0;
    credit_returned_2 = 1'b0;
    credit_owed = 0;
    credit_release = -1;
    credit_in_reset = 1'b0;
    update_previous = 1'b0;
    update_previous_op = 0;
    update_count = 0;
    update_cycle = 0;
    fence_cycle = 0;
    update_gap_max = 0;
    update_gap_min = 0;
    update_gap_watch = 1'b0;
    next_tag = 0;
    last_tag = 0;
    request_transfers = 0;
    update_transfers = 0;
    request_wait = 0;
    update_wait = 0;
    apb_ends = 0;
    apb_access_edges = 0;
    apb_end_edge = 0;
    apb_end_rdata = '0;
    apb_end_error = 1'b0;
    pclk_cycle = 0;
    apb_sync_1 = 1'b1;
    apb_sync_2 = 1'b1;
    apb_reset_done = 1'b0;
    apb_start_now = 1'b0;
    ready_held_low = 1'b1;
    first_ready_cycle = -1;
    apb_select_cycle = 0;
    apb_end_cycle = 0;
    scan_window = 1'b0;
    apb_scan_window = 1'b0;
    scan_out_seen = 1'b0;
    race_active = 1'b0;
    race_interface = 0;
    fence_hold = 0;
    update_was_fence = 1'b0;
    update_gap_started = 1'b0;
    next_sequence = 0;
    outstanding = 0;
    presented = 0;
    results_received = 0;
    result_cycle = 0;
    overflow_count = 0;
    req_refused_model = 0;
    upd_refused_model = 0;
    walk_path_length = 0;
    walk_result_valid = 1'b0;
    walk_result_word = '0;
    for (int i = 0; i < 256; i++) begin
      tag_state[i] = TAG_FREE;
      tag_refused[i] = 1'b0;
      tag_walker[i] = 1'b0;
      tag_overflow[i] = 1'b0;
      source_candidates[i] = 0;
      destination_candidates[i] = 0;
      mode_mask[i] = 4'b0010;
      mode_write_open[i] = 1'b0;
      mode_write_value[i] = 2'd1;
      mode_write_reset[i] = 1'b0;
      tag_race[i] = 1'b0;
    end
    for (int i = 0; i < 4096; i++)
      node_image[i] = 'x;
    for (int i = 0; i < 1024; i++)
      result_image[i] = 'x;

    // Both resets start asserted. Checks start once the core reset has acted, since
    // gate-level runs begin from random state.
    repeat (4) @(posedge clk);
    checking = 1'b1;
    repeat (4) @(posedge clk);
    #(period_ns * 0.27);
    rst_n = 1'b1;
    @(posedge pclk);
    #(pclk_ns * 0.41);
    presetn = 1'b1;
    wait_core_out_of_reset();
    if (reset_count != 1)
      fail("initial core reset not seen");
    reset_count = 0;

    // design parameters
    begin
      logic [31:0] config_value;
      apb_read(ADDR_CONFIG, config_value);
      n_slots = int'(config_value[4:0]);
      result_credits = int'(config_value[12:8]);
      credit_count = result_credits;
      if (n_slots < 8 || n_slots > 16 || result_credits < 1)
        fail($sformatf("CONFIG reads %h", config_value));
    end

    // A run may name several tests joined by '+', which run one after another, so that
    // the bench stays within twelve runs.
    begin
      string name = "";
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name[i] == "+") begin
          run_test(name);
          name = "";
        end else begin
          name = {name, string'(test_name[i])};
        end
    end

    drain(20000);
    if (overflow_count != 0)
      $display("note: %0d results were not judged, their walks spanned too many table states",
               overflow_count);
    finish_bench();
  end

endmodule
