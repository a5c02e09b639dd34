// Core half of the register crossing and the core-side registers. A toggle of
// cross_request starts one access, which is decoded and done in a single
// cycle. The read data and error are then held while cross_ack toggles back.
// While the core is in reset every access ends with an error and writes
// nothing.
module core_regs
  import teulon_pkg::*;
#(
  parameter int N_SLOTS = 12,
  parameter int RESULT_CREDITS = 8
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               crossing_rst,
  input  logic               scan_en,

  input  logic               cross_request,
  input  logic [11:0]        cross_address,
  input  logic               cross_write,
  input  logic [1:0]         cross_wdata,
  output logic               cross_ack,
  output logic [15:0]        cross_rdata,
  output logic               cross_rdata_id,
  output logic               cross_error,

  input  logic [N_SLOTS-1:0] slot_busy,
  input  logic               upd_held,
  input  logic               req_refused,
  input  logic               upd_refused,
  input  logic               default_pass,

  output logic               lookup_enable,

  output logic               mode_write,
  output logic [7:0]         mode_write_index,
  output logic [1:0]         mode_write_value,
  output logic [7:0]         mode_read_index,
  input  logic [1:0]         mode_read_value
);

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONFIG = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_REQ_REFUSED = 12'h00C;
  localparam logic [11:0] ADDRESS_UPD_REFUSED = 12'h010;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h014;

  // request toggle
  logic request_synced;
  logic request_seen;
  logic access;

  sync_2ff u_request_sync (
    .clk (clk),
    .rst (crossing_rst),
    .d   (cross_request),
    .q   (request_synced)
  );

  always_ff @(posedge clk) begin
    if (crossing_rst) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request_synced;
    end
  end

  assign access = request_synced != request_seen;

  // address decode
  logic is_id;
  logic is_config;
  logic is_status;
  logic is_req_refused;
  logic is_upd_refused;
  logic is_control;
  logic is_mode;
  logic mapped;
  logic mode_reserved;
  logic error;

  assign is_id = cross_address == ADDRESS_ID;
  assign is_config = cross_address == ADDRESS_CONFIG;
  assign is_status = cross_address == ADDRESS_STATUS;
  assign is_req_refused = cross_address == ADDRESS_REQ_REFUSED;
  assign is_upd_refused = cross_address == ADDRESS_UPD_REFUSED;
  assign is_control = cross_address == ADDRESS_CONTROL;
  assign is_mode = (cross_address[11:10] == 2'b01) & (cross_address[1:0] == 2'b00);
  assign mapped = is_id | is_config | is_status | is_req_refused | is_upd_refused | is_control | is_mode;
  assign mode_reserved = cross_write & is_mode & (cross_wdata[1:0] == 2'd3);
  assign error = rst | ~mapped | mode_reserved;

  // writes
  logic write_ok;

  assign write_ok = access & cross_write & ~error;
  assign mode_write = write_ok & is_mode;
  assign mode_write_index = cross_address[9:2];
  assign mode_write_value = cross_wdata[1:0];
  assign mode_read_index = cross_address[9:2];

  // lookup enable
  // It is reset by the core reset alone, so that a restarted core refuses
  // lookups until software has repaired its tables. presetn leaves it as it is.
  logic control_write;
  logic control_clk;

  assign control_write = write_ok & is_control;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_write | rst),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      lookup_enable <= 1'b0;
    end else begin
      lookup_enable <= cross_wdata[0];
    end
  end

  // refused counters
  // A refusal in the same cycle as a clearing write is counted after the
  // clear, so no event is lost.
  logic [15:0] req_refused_count;
  logic [15:0] upd_refused_count;
  logic        req_refused_clear;
  logic        upd_refused_clear;
  logic        req_refused_clk;
  logic        upd_refused_clk;

  assign req_refused_clear = write_ok & is_req_refused;
  assign upd_refused_clear = write_ok & is_upd_refused;

  clock_gate u_req_refused_gate (
    .clk         (clk),
    .enable      (req_refused | req_refused_clear | rst),
    .test_enable (scan_en),
    .gated_clk   (req_refused_clk)
  );

  clock_gate u_upd_refused_gate (
    .clk         (clk),
    .enable      (upd_refused | upd_refused_clear | rst),
    .test_enable (scan_en),
    .gated_clk   (upd_refused_clk)
  );

  always_ff @(posedge req_refused_clk) begin
    if (rst) begin
      req_refused_count <= '0;
    end else if (req_refused_clear) begin
      req_refused_count <= {15'd0, req_refused};
    end else if (req_refused & (req_refused_count != 16'hFFFF)) begin
      req_refused_count <= req_refused_count + 16'd1;
    end
  end

  always_ff @(posedge upd_refused_clk) begin
    if (rst) begin
      upd_refused_count <= '0;
    end else if (upd_refused_clear) begin
      upd_refused_count <= {15'd0, upd_refused};
    end else if (upd_refused & (upd_refused_count != 16'hFFFF)) begin
      upd_refused_count <= upd_refused_count + 16'd1;
    end
  end

  // read mux
  // Every register keeps its fields in bits 15:0. The upper half is only ever
  // the ID register's constant, so one flag crosses for it instead of sixteen
  // equal or constant bits, which synthesis would merge or drop.
  logic [4:0]  slots_in_use;
  logic [15:0] read_data;
  logic        read_id;

  always_comb begin
    slots_in_use = '0;
    for (int s = 0; s < N_SLOTS; s++) begin
      slots_in_use = slots_in_use + 5'(slot_busy[s]);
    end
  end

  always_comb begin
    read_data = '0;
    read_id = is_id;
    if (is_id) begin
      read_data = BLOCK_ID[15:0];
    end
    if (is_config) begin
      read_data[4:0] = 5'(N_SLOTS);
      read_data[12:8] = 5'(RESULT_CREDITS);
    end
    if (is_status) begin
      read_data[4:0] = slots_in_use;
      read_data[8] = upd_held;
    end
    if (is_req_refused) begin
      read_data[15:0] = req_refused_count;
    end
    if (is_upd_refused) begin
      read_data[15:0] = upd_refused_count;
    end
    if (is_control) begin
      read_data[0] = lookup_enable;
    end
    if (is_mode) begin
      read_data[1:0] = mode_read_value;
    end
    if (cross_write | error) begin
      read_data = '0;
      read_id = 1'b0;
    end
  end

  // answer, held until the next access
  logic answer_clk;

  clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (access | crossing_rst),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (crossing_rst) begin
      cross_rdata <= '0;
      cross_rdata_id <= 1'b0;
      cross_error <= 1'b0;
    end else begin
      cross_rdata <= read_data;
      cross_rdata_id <= read_id;
      cross_error <= error;
    end
  end

  always_ff @(posedge clk) begin
    if (crossing_rst) begin
      cross_ack <= 1'b0;
    end else begin
      cross_ack <= cross_ack ^ access;
    end
  end

endmodule
