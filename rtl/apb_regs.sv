// APB slave on pclk. Each access is registered, handed to the core half by a
// toggle of cross_request, and ends with apb_pready once the toggled
// cross_ack has been synchronized. Address, write flag and data stay stable
// until the answer is back.
module apb_regs
  import teulon_pkg::*;
(
  input  logic        pclk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        cross_request,
  output logic [11:0] cross_address,
  output logic        cross_write,
  output logic [1:0]  cross_wdata,
  input  logic        cross_ack,
  input  logic [15:0] cross_rdata,
  input  logic        cross_rdata_id,
  input  logic        cross_error
);

  // access start
  // An access starts on psel alone, so a master that is still in its access
  // phase after a reset of this side is served and not left waiting.
  logic busy;
  logic start;

  logic ready;

  assign start = apb_psel & ~busy & ~ready;

  logic capture_clk;

  clock_gate u_capture_gate (
    .clk         (pclk),
    .enable      (start | rst),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (rst) begin
      cross_address <= '0;
      cross_write <= 1'b0;
      cross_wdata <= '0;
    end else begin
      cross_address <= apb_paddr;
      cross_write <= apb_pwrite;
      cross_wdata <= apb_pwdata[1:0];
    end
  end

  // answer from the core
  logic ack_synced;
  logic arrived;

  sync_2ff u_ack_sync (
    .clk (pclk),
    .rst (rst),
    .d   (cross_ack),
    .q   (ack_synced)
  );

  assign arrived = busy & (ack_synced == cross_request);

  always_ff @(posedge pclk) begin
    if (rst) begin
      busy <= 1'b0;
      cross_request <= 1'b0;
      ready <= 1'b0;
    end else begin
      busy <= (busy & ~arrived) | start;
      cross_request <= cross_request ^ start;
      ready <= arrived;
    end
  end

  // The ready and answer flops still hold their values in the first cycle of
  // a reset of this side, so the outputs are gated with the reset: no access
  // ends while the slave is in reset, and the read data stays 0 outside the
  // ready cycle.
  assign apb_pready = ready & ~rst;

  // read data and error, held for the ready cycle only
  // The upper half of the read data is the ID register's constant or zero.
  logic answer_clk;

  clock_gate u_answer_gate (
    .clk         (pclk),
    .enable      (arrived | ready | rst),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  logic [15:0] answer_data;
  logic        answer_id;
  logic        answer_error;

  always_ff @(posedge answer_clk) begin
    if (rst | ready) begin
      answer_data <= '0;
      answer_id <= 1'b0;
      answer_error <= 1'b0;
    end else begin
      answer_data <= cross_rdata;
      answer_id <= cross_rdata_id;
      answer_error <= cross_error;
    end
  end

  assign apb_prdata = rst ? 32'h0 : {answer_id ? BLOCK_ID[31:16] : 16'h0000, answer_data};
  assign apb_pslverr = answer_error & ~rst;

endmodule
