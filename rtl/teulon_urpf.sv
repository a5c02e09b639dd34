// Loose-uRPF and destination route lookup slice. Requests take a walk slot,
// whose two walkers read the node banks through the request and response
// crossbars; result fetch reads both adjacencies and the verdict unit returns
// one result per credit.
module teulon_urpf
  import teulon_pkg::*;
#(
  parameter int N_SLOTS = 8,
  parameter int RESULT_CREDITS = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [155:0] req_data,

  output logic         res_valid,
  output logic [31:0]  res_data,
  input  logic         res_credit,

  input  logic         upd_valid,
  output logic         upd_ready,
  input  logic [143:0] upd_data,

  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int N_WALKERS = 2 * N_SLOTS;

  // resets
  logic core_rst;
  logic apb_rst;
  logic crossing_rst;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst       (core_rst)
  );

  reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n     (presetn),
    .scan_mode (scan_mode),
    .rst       (apb_rst)
  );

  // The core half of the register crossing takes its reset from the APB
  // side's synchronized reset, so that it enters reset only after the APB
  // half, which can no longer end an access with its cleared answer.
  reset_sync u_crossing_reset (
    .clk       (clk),
    .rst_n     (~apb_rst),
    .scan_mode (scan_mode),
    .rst       (crossing_rst)
  );

  // intake to slots
  logic [7:0]         mode_index;
  logic [1:0]         mode_value;
  logic [N_SLOTS-1:0] slot_busy;
  logic [N_SLOTS-1:0] alloc_slot;
  lookup_t            alloc_lookup;
  logic               req_refused;
  logic               lookup_enable;

  req_intake #(.N_SLOTS(N_SLOTS)) u_req_intake (
    .clk           (clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_data      (req_data),
    .lookup_enable (lookup_enable),
    .mode_index    (mode_index),
    .mode_value    (mode_value),
    .slot_busy     (slot_busy),
    .alloc_slot    (alloc_slot),
    .alloc_lookup  (alloc_lookup),
    .refused       (req_refused)
  );

  // walk slots
  logic [N_WALKERS-1:0] walker_req_valid;
  node_req_t            walker_req [N_WALKERS];
  logic [N_WALKERS-1:0] walker_raise;
  logic [N_WALKERS-1:0] walker_grant;
  logic [3:0]           walker_wait_bank [N_WALKERS];
  node_rsp_t            walker_rsp [N_WALKERS];

  logic [N_SLOTS-1:0] slot_done;
  logic [N_SLOTS-1:0] slot_free;
  result_ref_t        slot_source [N_SLOTS];
  result_ref_t        slot_destination [N_SLOTS];
  logic [7:0]         slot_tag [N_SLOTS];
  logic [1:0]         slot_mode [N_SLOTS];
  logic [N_SLOTS-1:0] slot_refused;

  for (genvar s = 0; s < N_SLOTS; s++) begin : g_slot
    walk_slot #(.SLOT(s)) u_walk_slot (
      .clk             (clk),
      .rst             (core_rst),
      .scan_en         (scan_en),
      .alloc           (alloc_slot[s]),
      .alloc_lookup    (alloc_lookup),
      .free            (slot_free[s]),
      .busy            (slot_busy[s]),
      .done            (slot_done[s]),
      .tag             (slot_tag[s]),
      .mode            (slot_mode[s]),
      .refused         (slot_refused[s]),
      .source          (slot_source[s]),
      .destination     (slot_destination[s]),
      .walker_req_valid(walker_req_valid[2*s +: 2]),
      .walker_req      (walker_req[2*s +: 2]),
      .walker_raise    (walker_raise[2*s +: 2]),
      .walker_grant    (walker_grant[2*s +: 2]),
      .walker_wait_bank(walker_wait_bank[2*s +: 2]),
      .walker_rsp      (walker_rsp[2*s +: 2])
    );
  end

  // update port
  logic [N_TARGETS-1:0] write_request;
  logic [N_TARGETS-1:0] write_grant;
  logic [7:0]           write_row;
  logic [127:0]         write_data;
  logic                 upd_refused;
  logic                 upd_held;

  upd_port #(.N_SLOTS(N_SLOTS)) u_upd_port (
    .clk           (clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .upd_valid     (upd_valid),
    .upd_ready     (upd_ready),
    .upd_data      (upd_data),
    .write_request (write_request),
    .write_grant   (write_grant),
    .write_row     (write_row),
    .write_data    (write_data),
    .slot_busy     (slot_busy),
    .slot_free     (slot_free),
    .refused       (upd_refused),
    .held          (upd_held)
  );

  // request crossbar
  logic [N_BANKS-1:0] bank_read;
  logic [7:0]         bank_row [N_BANKS];
  logic [4:0]         bank_walker [N_BANKS];
  node_ctx_t          bank_ctx [N_BANKS];

  req_xbar #(.N_WALKERS(N_WALKERS)) u_req_xbar (
    .clk              (clk),
    .rst              (core_rst),
    .walker_req_valid (walker_req_valid),
    .walker_req       (walker_req),
    .walker_raise     (walker_raise),
    .walker_grant     (walker_grant),
    .write_request    (write_request[N_BANKS-1:0]),
    .write_grant      (write_grant[N_BANKS-1:0]),
    .bank_read        (bank_read),
    .bank_row         (bank_row),
    .bank_walker      (bank_walker),
    .bank_ctx         (bank_ctx)
  );

  // node banks
  node_rsp_t bank_rsp [N_BANKS];

  for (genvar b = 0; b < N_BANKS; b++) begin : g_bank
    node_bank u_node_bank (
      .clk          (clk),
      .rst          (core_rst),
      .scan_en      (scan_en),
      .read         (bank_read[b]),
      .read_row     (bank_row[b]),
      .read_walker  (bank_walker[b]),
      .read_ctx     (bank_ctx[b]),
      .write        (write_grant[b]),
      .write_row    (write_row),
      .write_data   (write_data),
      .rsp          (bank_rsp[b])
    );
  end

  // response crossbar
  rsp_xbar #(.N_WALKERS(N_WALKERS)) u_rsp_xbar (
    .bank_rsp         (bank_rsp),
    .walker_wait_bank (walker_wait_bank),
    .walker_rsp       (walker_rsp)
  );

  // result fetch
  logic       fetched_valid;
  fetched_t   fetched;
  logic [3:0] queue_free;

  result_fetch #(.N_SLOTS(N_SLOTS)) u_result_fetch (
    .clk              (clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .slot_done        (slot_done),
    .slot_source      (slot_source),
    .slot_destination (slot_destination),
    .slot_tag         (slot_tag),
    .slot_mode        (slot_mode),
    .slot_refused     (slot_refused),
    .slot_free        (slot_free),
    .write_request    (write_request[N_TARGETS-1:N_BANKS]),
    .write_grant      (write_grant[N_TARGETS-1:N_BANKS]),
    .write_row        (write_row),
    .write_data       (write_data),
    .queue_free       (queue_free),
    .fetched_valid    (fetched_valid),
    .fetched          (fetched)
  );

  // verdict and mode table
  logic       mode_write;
  logic [7:0] mode_write_index;
  logic [1:0] mode_write_value;
  logic [7:0] mode_read_index;
  logic [1:0] mode_read_value;
  logic       default_pass;
  logic       result_valid;

  verdict #(.RESULT_CREDITS(RESULT_CREDITS)) u_verdict (
    .clk              (clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .fetched_valid    (fetched_valid),
    .fetched          (fetched),
    .queue_free       (queue_free),
    .intake_index     (mode_index),
    .intake_mode      (mode_value),
    .mode_write       (mode_write),
    .mode_write_index (mode_write_index),
    .mode_write_value (mode_write_value),
    .mode_read_index  (mode_read_index),
    .mode_read_value  (mode_read_value),
    .res_valid        (result_valid),
    .res_data         (res_data),
    .res_credit       (res_credit),
    .default_pass     (default_pass)
  );

  // The result flop still holds its last send in the first cycle of a core
  // reset, so res_valid is gated with the reset here, as the ready ports are.
  assign res_valid = result_valid & ~core_rst;

  // register crossing
  logic        cross_request;
  logic [11:0] cross_address;
  logic        cross_write;
  logic [1:0]  cross_wdata;
  logic        cross_ack;
  logic [15:0] cross_rdata;
  logic        cross_rdata_id;
  logic        cross_error;

  apb_regs u_apb_regs (
    .pclk          (pclk),
    .rst           (apb_rst),
    .scan_en       (scan_en),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .cross_request (cross_request),
    .cross_address (cross_address),
    .cross_write   (cross_write),
    .cross_wdata   (cross_wdata),
    .cross_ack     (cross_ack),
    .cross_rdata   (cross_rdata),
    .cross_rdata_id (cross_rdata_id),
    .cross_error   (cross_error)
  );

  core_regs #(
    .N_SLOTS        (N_SLOTS),
    .RESULT_CREDITS (RESULT_CREDITS)
  ) u_core_regs (
    .clk              (clk),
    .rst              (core_rst),
    .crossing_rst     (crossing_rst),
    .scan_en          (scan_en),
    .cross_request    (cross_request),
    .cross_address    (cross_address),
    .cross_write      (cross_write),
    .cross_wdata      (cross_wdata),
    .cross_ack        (cross_ack),
    .cross_rdata      (cross_rdata),
    .cross_rdata_id   (cross_rdata_id),
    .cross_error      (cross_error),
    .slot_busy        (slot_busy),
    .upd_held         (upd_held),
    .req_refused      (req_refused),
    .upd_refused      (upd_refused),
    .default_pass     (default_pass),
    .lookup_enable    (lookup_enable),
    .mode_write       (mode_write),
    .mode_write_index (mode_write_index),
    .mode_write_value (mode_write_value),
    .mode_read_index  (mode_read_index),
    .mode_read_value  (mode_read_value)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
