package teulon_pkg;

  // sizes
  localparam int N_BANKS = 16;
  localparam int N_RBANKS = 4;
  localparam int N_TARGETS = N_BANKS + N_RBANKS;
  localparam int WORD_BITS = 128;
  localparam int ROW_BITS = 8;
  localparam int ADJ_BITS = 21;

  // request word
  localparam int REQ_BITS = 156;
  localparam int RES_BITS = 32;
  localparam int UPD_BITS = 144;

  // update ops
  localparam logic [2:0] OP_WRITE = 3'd0;
  localparam logic [2:0] OP_FENCE = 3'd1;

  // modes
  localparam logic [1:0] MODE_OFF = 2'd0;
  localparam logic [1:0] MODE_LOOSE = 2'd1;
  localparam logic [1:0] MODE_LOOSE_DEFAULT = 2'd2;

  // verdict codes
  localparam logic [2:0] VERDICT_FORWARD = 3'd0;
  localparam logic [2:0] VERDICT_SRC_MISS = 3'd1;
  localparam logic [2:0] VERDICT_SRC_NULL = 3'd2;
  localparam logic [2:0] VERDICT_SRC_DEFAULT = 3'd3;
  localparam logic [2:0] VERDICT_DST_NULL = 3'd4;
  localparam logic [2:0] VERDICT_DST_MISS = 3'd5;
  localparam logic [2:0] VERDICT_REFUSED = 3'd6;

  // ID register (0x000)
  localparam logic [31:0] BLOCK_ID = 32'h5455_0001;

  // decode context sent with each node read
  typedef struct packed {
    logic       root;
    logic [1:0] lane;
    logic [4:0] bits;
    logic       short_stride;
    logic       leaf;
  } node_ctx_t;

  // walker request to the request crossbar
  typedef struct packed {
    logic [3:0] bank;
    logic [7:0] row;
    node_ctx_t  ctx;
  } node_req_t;

  // best match so far, and the result reference handed to result fetch
  typedef struct packed {
    logic        valid;
    logic [12:0] base;
    logic [4:0]  index;
    logic        is_default;
  } result_ref_t;

  // node bank answer, driven in cycle C
  typedef struct packed {
    logic        valid;
    logic [4:0]  walker;
    logic        has_child;
    logic [11:0] child;
    result_ref_t result;
  } node_rsp_t;

  // request as it travels from intake to a slot
  typedef struct packed {
    logic [7:0]  tag;
    logic [1:0]  mode;
    logic        refused;
    logic        ipv6;
    logic [63:0] source;
    logic [63:0] destination;
  } lookup_t;

  // one adjacency result from result fetch
  typedef struct packed {
    logic        valid;
    logic [20:0] adjacency;
    logic        is_default;
  } adjacency_t;

  // slot result handed from result fetch to the verdict unit
  typedef struct packed {
    logic [7:0] tag;
    logic [1:0] mode;
    logic       refused;
    adjacency_t source;
    adjacency_t destination;
  } fetched_t;

endpackage
