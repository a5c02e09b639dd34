// Result fetch. A finished slot is taken round robin and its two result
// references are turned into a result word and lane (R1). The reads go to the
// result banks (R2), the lanes are selected and the slot is freed (R3), and the
// two adjacencies are handed to the verdict unit (R4). A slot is only taken
// when the verdict queue has room for it and every result already on its way.
module result_fetch
  import teulon_pkg::*;
#(
  parameter int N_SLOTS = 12
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic [N_SLOTS-1:0]  slot_done,
  input  result_ref_t         slot_source [N_SLOTS],
  input  result_ref_t         slot_destination [N_SLOTS],
  input  logic [7:0]          slot_tag [N_SLOTS],
  input  logic [1:0]          slot_mode [N_SLOTS],
  input  logic [N_SLOTS-1:0]  slot_refused,
  output logic [N_SLOTS-1:0]  slot_free,

  input  logic [N_RBANKS-1:0] write_request,
  output logic [N_RBANKS-1:0] write_grant,
  input  logic [7:0]          write_row,
  input  logic [127:0]        write_data,

  input  logic [3:0]          queue_free,
  output logic                fetched_valid,
  output fetched_t            fetched
);

  // result index to (index / 6, index % 6)
  function automatic logic [191:0] index_split_table();
    for (int i = 0; i < 32; i++) begin
      index_split_table[6*i +: 6] = {3'(i / 6), 3'(i % 6)};
    end
  endfunction

  localparam logic [191:0] INDEX_SPLIT = index_split_table();

  // R1, round robin over finished slots
  // A slot stays masked until the cycle after its free pulse, so a done bit
  // that is still visible then can't start a second fetch.
  logic [N_SLOTS-1:0] fetch_pending;
  logic [N_SLOTS-1:0] free_delayed;
  logic [N_SLOTS-1:0] priority_mask;
  logic [N_SLOTS-1:0] eligible;
  logic [N_SLOTS-1:0] eligible_upper;
  logic [N_SLOTS-1:0] pick_upper;
  logic [N_SLOTS-1:0] pick_lowest;
  logic [N_SLOTS-1:0] pick;
  logic [N_SLOTS-1:0] mask_next;
  logic               stage_accept;
  logic               queue_room;
  logic               select_valid;
  logic [1:0]         in_flight;

  assign eligible = slot_done & ~fetch_pending;
  assign eligible_upper = eligible & priority_mask;
  assign pick_upper = eligible_upper & (~eligible_upper + 1'b1);
  assign pick_lowest = eligible & (~eligible + 1'b1);
  assign pick = (|eligible_upper) ? pick_upper : pick_lowest;

  assign queue_room = queue_free > {2'd0, in_flight};
  assign select_valid = (|eligible) & stage_accept & queue_room & ~rst;

  assign mask_next = ~(pick | (pick - 1'b1));

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_pending <= '0;
      free_delayed <= '0;
    end else begin
      fetch_pending <= (fetch_pending | (select_valid ? pick : '0)) & ~free_delayed;
      free_delayed <= slot_free;
    end
  end

  logic mask_clk;

  clock_gate u_mask_gate (
    .clk         (clk),
    .enable      (select_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    if (rst) begin
      priority_mask <= '0;
    end else begin
      priority_mask <= mask_next;
    end
  end

  // R1, chosen slot
  result_ref_t chosen_source;
  result_ref_t chosen_destination;
  logic [7:0]  chosen_tag;
  logic [1:0]  chosen_mode;
  logic        chosen_refused;

  always_comb begin
    chosen_source = '0;
    chosen_destination = '0;
    chosen_tag = '0;
    chosen_mode = '0;
    chosen_refused = 1'b0;
    for (int s = 0; s < N_SLOTS; s++) begin
      if (pick[s]) begin
        chosen_source = chosen_source | slot_source[s];
        chosen_destination = chosen_destination | slot_destination[s];
        chosen_tag = chosen_tag | slot_tag[s];
        chosen_mode = chosen_mode | slot_mode[s];
        chosen_refused = chosen_refused | slot_refused[s];
      end
    end
  end

  // R1, result word and lane
  // The base lane is ORed in, since a node base always has lane 0 and a
  // root result always has index 0.
  logic [5:0] source_split;
  logic [5:0] destination_split;
  logic [9:0] source_word;
  logic [9:0] destination_word;
  logic [2:0] source_lane;
  logic [2:0] destination_lane;

  assign source_split = INDEX_SPLIT[6*chosen_source.index +: 6];
  assign destination_split = INDEX_SPLIT[6*chosen_destination.index +: 6];
  assign source_word = chosen_source.base[12:3] + {7'd0, source_split[5:3]};
  assign destination_word = chosen_destination.base[12:3] + {7'd0, destination_split[5:3]};
  assign source_lane = chosen_source.base[2:0] | source_split[2:0];
  assign destination_lane = chosen_destination.base[2:0] | destination_split[2:0];

  // R2 stage register
  logic               read_valid;
  logic               source_pending;
  logic               destination_pending;
  logic [N_SLOTS-1:0] read_slot;
  logic [7:0]         read_tag;
  logic [1:0]         read_mode;
  logic               read_refused;
  logic               read_source_valid;
  logic               read_source_default;
  logic [9:0]         read_source_word;
  logic [2:0]         read_source_lane;
  logic               read_destination_valid;
  logic               read_destination_default;
  logic [9:0]         read_destination_word;
  logic [2:0]         read_destination_lane;
  logic               read_done;
  logic               read_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (select_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_slot <= pick;
    read_tag <= chosen_tag;
    read_mode <= chosen_mode;
    read_refused <= chosen_refused;
    read_source_valid <= chosen_source.valid;
    read_source_default <= chosen_source.is_default;
    read_source_word <= source_word;
    read_source_lane <= source_lane;
    read_destination_valid <= chosen_destination.valid;
    read_destination_default <= chosen_destination.is_default;
    read_destination_word <= destination_word;
    read_destination_lane <= destination_lane;
  end

  // R2, bank grants
  // A refused request or an absent result reads nothing. When both results
  // sit in different words of one bank, the destination waits a cycle.
  logic [1:0] source_bank;
  logic [1:0] destination_bank;
  logic       same_bank;
  logic       same_word;
  logic       source_go;
  logic       destination_alone;
  logic       destination_done;
  logic       source_pending_next;
  logic       destination_pending_next;

  assign source_bank = read_source_word[1:0];
  assign destination_bank = read_destination_word[1:0];
  assign same_bank = source_bank == destination_bank;
  assign same_word = read_source_word == read_destination_word;

  assign source_go = source_pending & ~write_grant[source_bank];
  assign destination_alone = destination_pending & ~(source_pending & same_bank) & ~write_grant[destination_bank];
  assign destination_done = destination_alone | (destination_pending & source_pending & same_word & source_go);

  assign source_pending_next = source_pending & ~source_go;
  assign destination_pending_next = destination_pending & ~destination_done;
  assign read_done = read_valid & ~source_pending_next & ~destination_pending_next;
  assign stage_accept = ~read_valid | read_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      source_pending <= 1'b0;
      destination_pending <= 1'b0;
    end else if (select_valid) begin
      read_valid <= 1'b1;
      source_pending <= chosen_source.valid & ~chosen_refused;
      destination_pending <= chosen_destination.valid & ~chosen_refused;
    end else begin
      read_valid <= read_valid & ~read_done;
      source_pending <= source_pending_next;
      destination_pending <= destination_pending_next;
    end
  end

  // result banks
  logic [127:0] bank_data [N_RBANKS];

  for (genvar k = 0; k < N_RBANKS; k++) begin : g_bank
    logic       read_source;
    logic       read_destination;
    logic [7:0] read_row;

    // a pending write takes the bank ahead of every read
    assign write_grant[k] = write_request[k];

    assign read_source = source_go & (source_bank == k);
    assign read_destination = destination_alone & (destination_bank == k);
    assign read_row = read_source ? read_source_word[9:2] : read_destination_word[9:2];

    sram_256x128 u_sram (
      .clk          (clk),
      .scan_en      (scan_en),
      .chip_enable  (write_grant[k] | read_source | read_destination),
      .write_enable (write_grant[k]),
      .address      (write_grant[k] ? write_row : read_row),
      .write_data   (write_data),
      .read_data    (bank_data[k])
    );
  end

  // R3, capture of each read
  logic       source_capture;
  logic       destination_capture;
  logic [1:0] source_capture_bank;
  logic [2:0] source_capture_lane;
  logic [1:0] destination_capture_bank;
  logic [2:0] destination_capture_lane;
  logic       source_capture_clk;
  logic       destination_capture_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      source_capture <= 1'b0;
      destination_capture <= 1'b0;
    end else begin
      source_capture <= source_go;
      destination_capture <= destination_done;
    end
  end

  clock_gate u_source_capture_gate (
    .clk         (clk),
    .enable      (source_go),
    .test_enable (scan_en),
    .gated_clk   (source_capture_clk)
  );

  clock_gate u_destination_capture_gate (
    .clk         (clk),
    .enable      (destination_done),
    .test_enable (scan_en),
    .gated_clk   (destination_capture_clk)
  );

  always_ff @(posedge source_capture_clk) begin
    source_capture_bank <= source_bank;
    source_capture_lane <= read_source_lane;
  end

  always_ff @(posedge destination_capture_clk) begin
    destination_capture_bank <= destination_bank;
    destination_capture_lane <= read_destination_lane;
  end

  // R3, lane select
  function automatic logic [20:0] lane_select(input logic [127:0] word, input logic [2:0] lane);
    lane_select = '0;
    for (int j = 0; j < 6; j++) begin
      if (lane == 3'(j)) begin
        lane_select = word[21*j +: 21];
      end
    end
  endfunction

  logic [20:0] source_adjacency;
  logic [20:0] destination_adjacency;

  assign source_adjacency = lane_select(bank_data[source_capture_bank], source_capture_lane);
  assign destination_adjacency = lane_select(bank_data[destination_capture_bank], destination_capture_lane);

  // R3, context and slot free
  logic               close_valid;
  logic [N_SLOTS-1:0] close_slot;
  logic [7:0]         close_tag;
  logic [1:0]         close_mode;
  logic               close_refused;
  logic               close_source_valid;
  logic               close_source_default;
  logic               close_destination_valid;
  logic               close_destination_default;
  logic               close_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      close_valid <= 1'b0;
    end else begin
      close_valid <= read_done;
    end
  end

  clock_gate u_close_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (close_clk)
  );

  always_ff @(posedge close_clk) begin
    close_slot <= read_slot;
    close_tag <= read_tag;
    close_mode <= read_mode;
    close_refused <= read_refused;
    close_source_valid <= read_source_valid & ~read_refused;
    close_source_default <= read_source_default;
    close_destination_valid <= read_destination_valid & ~read_refused;
    close_destination_default <= read_destination_default;
  end

  assign slot_free = close_valid ? close_slot : '0;

  // R4, adjacency register
  // The source part can land a cycle ahead of the rest when the destination
  // read was held back. The previous result has been handed over by then.
  logic fetched_source_clk;
  logic fetched_destination_clk;
  logic fetched_context_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetched_valid <= 1'b0;
    end else begin
      fetched_valid <= close_valid;
    end
  end

  clock_gate u_fetched_source_gate (
    .clk         (clk),
    .enable      (source_capture),
    .test_enable (scan_en),
    .gated_clk   (fetched_source_clk)
  );

  clock_gate u_fetched_destination_gate (
    .clk         (clk),
    .enable      (destination_capture),
    .test_enable (scan_en),
    .gated_clk   (fetched_destination_clk)
  );

  clock_gate u_fetched_context_gate (
    .clk         (clk),
    .enable      (close_valid),
    .test_enable (scan_en),
    .gated_clk   (fetched_context_clk)
  );

  logic [20:0] fetched_source_adjacency;
  logic [20:0] fetched_destination_adjacency;
  logic [7:0]  fetched_tag;
  logic [1:0]  fetched_mode;
  logic        fetched_refused;
  logic        fetched_source_valid;
  logic        fetched_source_default;
  logic        fetched_destination_valid;
  logic        fetched_destination_default;

  always_ff @(posedge fetched_source_clk) begin
    fetched_source_adjacency <= source_adjacency;
  end

  always_ff @(posedge fetched_destination_clk) begin
    fetched_destination_adjacency <= destination_adjacency;
  end

  always_ff @(posedge fetched_context_clk) begin
    fetched_tag <= close_tag;
    fetched_mode <= close_mode;
    fetched_refused <= close_refused;
    fetched_source_valid <= close_source_valid;
    fetched_source_default <= close_source_default;
    fetched_destination_valid <= close_destination_valid;
    fetched_destination_default <= close_destination_default;
  end

  assign fetched.tag = fetched_tag;
  assign fetched.mode = fetched_mode;
  assign fetched.refused = fetched_refused;
  assign fetched.source.valid = fetched_source_valid;
  assign fetched.source.adjacency = fetched_source_adjacency;
  assign fetched.source.is_default = fetched_source_default;
  assign fetched.destination.valid = fetched_destination_valid;
  assign fetched.destination.adjacency = fetched_destination_adjacency;
  assign fetched.destination.is_default = fetched_destination_default;

  // results on their way to the verdict queue
  assign in_flight = {1'b0, read_valid} + {1'b0, close_valid} + {1'b0, fetched_valid};

endmodule
