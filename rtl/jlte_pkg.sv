// -----------------------------------------------------------------------------
// jlte_pkg.sv  Tile widths, fabric and configuration formats
// -----------------------------------------------------------------------------

package jlte_pkg;

  // ---------------------------------------------------------------------------
  // Tile sizes
  // ---------------------------------------------------------------------------

  localparam int THREADS          = 4;
  localparam int OPS              = 16;
  localparam int BINS             = 32;
  localparam int FORBIDDEN_BIN    = 31;
  localparam int TUPLE_WIDTH      = 64;
  localparam int TUPLE_BYTES      = 8;
  localparam int MAX_ENTRIES      = 32;
  localparam int COUNT_WIDTH      = 32;
  localparam int SKEW_WIDTH       = 7;
  localparam int LFSR_WIDTH       = 16;
  localparam int ITERATION_WIDTH  = 16;
  localparam int WRAP_WIDTH       = 12;
  localparam int RUN_NUMBER_WIDTH = 12;
  localparam int PASS_WIDTH       = 24;
  localparam int GENERATION_WIDTH = 2;
  localparam int ADDRESS_WIDTH    = 48;

  // ---------------------------------------------------------------------------
  // Fabric request and response
  // ---------------------------------------------------------------------------

  localparam int REQUEST_WIDTH  = 128;
  localparam int RESPONSE_WIDTH = 72;
  localparam int TAG_WIDTH      = 8;

  // Request fields (freq_data)
  localparam int REQ_TAG_LSB     = 0;
  localparam int REQ_KIND_LSB    = 8;
  localparam int REQ_ADDRESS_LSB = 16;
  localparam int REQ_VALUE_LSB   = 64;
  localparam int REQ_PASS_LSB    = 104;

  // Response fields (frsp_data)
  localparam int RSP_TAG_LSB   = 0;
  localparam int RSP_VALUE_LSB = 8;
  localparam int RSP_PASS_LSB  = 48;

  typedef enum logic [1:0] {
    REQUEST_LOAD  = 2'b01,
    REQUEST_STORE = 2'b10
  } request_kind_t;

  typedef struct packed {
    logic [GENERATION_WIDTH-1:0] generation;
    logic [1:0]                  thread;
    logic [3:0]                  op;
  } tag_t;

  // ---------------------------------------------------------------------------
  // Program word
  // ---------------------------------------------------------------------------

  localparam int PROGRAM_WIDTH = 22;

  typedef enum logic [1:0] {
    OP_LOAD     = 2'd0,
    OP_STORE    = 2'd1,
    OP_FENCE    = 2'd2,
    OP_RESERVED = 2'd3
  } op_kind_t;

  typedef struct packed {
    logic [5:0] skew_mask;
    logic [7:0] value;
    logic [2:0] tuple_byte;
    logic [2:0] slot;
    logic [1:0] kind;
  } program_word_t;

  // ---------------------------------------------------------------------------
  // Configuration space (word addresses)
  // ---------------------------------------------------------------------------

  localparam int CFG_ADDRESS_WIDTH = 12;
  localparam int CFG_DATA_WIDTH    = 32;

  localparam logic [11:0] CFG_PROGRAM    = 12'h000;
  localparam logic [11:0] CFG_LENGTH     = 12'h040;
  localparam logic [11:0] CFG_SEED       = 12'h044;
  localparam logic [11:0] CFG_BIAS       = 12'h048;
  localparam logic [11:0] CFG_BASE_LOW   = 12'h049;
  localparam logic [11:0] CFG_BASE_HIGH  = 12'h04A;
  localparam logic [11:0] CFG_ITER_LIMIT = 12'h04B;
  localparam logic [11:0] CFG_RUN        = 12'h04C;
  localparam logic [11:0] CFG_CAM        = 12'h100;

  // CAM field within an entry (address bits [2:0])
  localparam int CAM_FIELDS        = 5;
  localparam int CAM_VALUE_LOW     = 0;
  localparam int CAM_VALUE_HIGH    = 1;
  localparam int CAM_MASK_LOW      = 2;
  localparam int CAM_MASK_HIGH     = 3;
  localparam int CAM_CONTROL       = 4;

  // RUN command (data bits [1:0])
  localparam logic [1:0] RUN_START = 2'd1;
  localparam logic [1:0] RUN_STOP  = 2'd2;

  // ---------------------------------------------------------------------------
  // Drain indices
  // ---------------------------------------------------------------------------

  localparam int DRAIN_INDEX_WIDTH = 6;
  localparam int DRAIN_ITERATIONS  = 32;
  localparam int DRAIN_DROPPED     = 33;
  localparam int DRAIN_SLIPS       = 34;

endpackage
