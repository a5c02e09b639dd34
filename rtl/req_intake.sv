// Request intake. The port loads the input register, which reads the mode of
// its ingress interface and always moves on to the 2-entry skid buffer in the
// next cycle. The head of the skid buffer takes the lowest free walk slot. The
// ready register only opens while lookups are enabled and the buffer can take
// both the request in the input register and one more, so a request is never
// lost.
module req_intake
  import teulon_pkg::*;
#(
  parameter int N_SLOTS = 12
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  input  logic               req_valid,
  output logic               req_ready,
  input  logic [155:0]       req_data,

  input  logic               lookup_enable,

  output logic [7:0]         mode_index,
  input  logic [1:0]         mode_value,

  input  logic [N_SLOTS-1:0] slot_busy,
  output logic [N_SLOTS-1:0] alloc_slot,
  output lookup_t            alloc_lookup,
  output logic               refused
);

  // I1, input register
  logic         ready_register;
  logic         input_valid;
  logic [155:0] input_data;
  logic         input_clk;

  assign req_ready = ready_register & ~rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= req_valid & req_ready;
    end
  end

  // The data register loads on ready alone, so that req_valid only reaches
  // the valid flop.
  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (req_ready),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= req_data;
  end

  // reserved check
  logic reserved_set;

  assign reserved_set = |input_data[155:145];
  assign refused = input_valid & reserved_set & ~rst;

  // I2, mode read
  lookup_t input_lookup;

  assign mode_index = input_data[136:129];

  assign input_lookup.tag = input_data[144:137];
  assign input_lookup.mode = mode_value;
  assign input_lookup.refused = reserved_set;
  assign input_lookup.ipv6 = input_data[128];
  assign input_lookup.source = input_data[127:64];
  assign input_lookup.destination = input_data[63:0];

  // skid buffer
  logic [1:0] skid_count;
  logic [1:0] skid_count_next;
  logic       push;
  logic       pop;
  lookup_t    skid_head;
  lookup_t    skid_tail;
  logic       load_head;
  logic       load_tail;
  logic       head_from_tail;
  logic       head_clk;
  logic       tail_clk;

  assign push = input_valid;

  // a push never meets a full buffer, since ready guarantees the room
  assign load_head = (push & (skid_count == 2'd0)) | (push & pop & (skid_count == 2'd1)) | (pop & (skid_count == 2'd2));
  assign head_from_tail = skid_count == 2'd2;
  assign load_tail = push & (((skid_count == 2'd1) & ~pop) | ((skid_count == 2'd2) & pop));

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (load_head),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (load_tail),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    skid_head <= head_from_tail ? skid_tail : input_lookup;
  end

  always_ff @(posedge tail_clk) begin
    skid_tail <= input_lookup;
  end

  always_comb begin
    skid_count_next = skid_count;
    if (push & ~pop) begin
      skid_count_next = skid_count + 2'd1;
    end else if (pop & ~push) begin
      skid_count_next = skid_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= 2'd0;
    end else begin
      skid_count <= skid_count_next;
    end
  end

  // Ready assumes a transfer whenever the port is ready, because req_valid
  // must not reach this register. At most one cycle of ready is given up.
  // The lookup enable is folded in here and not at the port, which has no
  // slack for another gate, so ready follows it one cycle late.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_register <= 1'b0;
    end else begin
      ready_register <= lookup_enable & ((skid_count_next == 2'd0) | ((skid_count_next == 2'd1) & ~req_ready));
    end
  end

  // I3, lowest free slot
  // The slot taken in the last cycle is masked in case its busy bit is not
  // visible yet.
  logic [N_SLOTS-1:0] last_alloc;
  logic [N_SLOTS-1:0] free_slots;
  logic [N_SLOTS-1:0] lowest_free;
  logic               head_valid;

  assign free_slots = ~slot_busy & ~last_alloc;
  assign lowest_free = free_slots & (~free_slots + 1'b1);
  assign head_valid = (skid_count != 2'd0) & ~rst;
  assign pop = head_valid & (|free_slots);
  assign alloc_slot = pop ? lowest_free : '0;
  assign alloc_lookup = skid_head;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_alloc <= '0;
    end else begin
      last_alloc <= alloc_slot;
    end
  end

endmodule
