// -----------------------------------------------------------------------------
// jlte_top_pkg.sv  Top-level sizes, register map and helpers
// -----------------------------------------------------------------------------

package jlte_top_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  localparam int TILES        = 8;
  localparam int BANKS        = 4;
  localparam int DRAIN_BEATS  = 35;
  localparam int QUIET_CYCLES = 1024;
  localparam int RUN_HOLDOFF  = 8;

  // ---------------------------------------------------------------------------
  // AXI4-Lite register map (word addresses, byte address bits [19:2])
  // ---------------------------------------------------------------------------

  localparam logic [31:0] ID_VALUE = 32'h4A4C5445;

  localparam logic [17:0] REG_ID             = 18'h00000;
  localparam logic [17:0] REG_CONTROL        = 18'h00001;
  localparam logic [17:0] REG_STATUS         = 18'h00002;
  localparam logic [17:0] REG_TEST           = 18'h00003;
  localparam logic [17:0] REG_RUN_NUMBER     = 18'h00004;
  localparam logic [17:0] REG_DRAIN_INTERVAL = 18'h00005;
  localparam logic [17:0] REG_FB_CONTROL     = 18'h00006;
  localparam logic [17:0] REG_FB_MASK        = 18'h00007;
  localparam logic [17:0] REG_FB_LAST        = 18'h00008;

  // Windows, matched on the upper word address bits
  localparam logic [12:0] WINDOW_FB_BIAS   = 13'h0001;   // 0x00080-0x000FF
  localparam logic [12:0] WINDOW_TILE      = 13'h0002;   // 0x00100-0x0017F
  localparam logic [6:0]  WINDOW_HISTOGRAM = 7'h04;      // 0x08000-0x09FFF
  localparam logic [1:0]  WINDOW_CONFIG    = 2'b01;      // 0x40000-0x7FFFF

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // CONTROL register bits
  localparam int CONTROL_START = 0;
  localparam int CONTROL_STOP  = 1;
  localparam int CONTROL_CLEAR = 2;

  // ---------------------------------------------------------------------------
  // Fabric words in the spine
  // ---------------------------------------------------------------------------

  // The spine stages carry only the fields that the tile drives or reads.
  // Request bits [15:10] and [103:72] are always 0, and the tile ignores
  // response bits [47:16].
  localparam int SPINE_REQUEST_WIDTH  = jlte_pkg::TAG_WIDTH + 2 + jlte_pkg::ADDRESS_WIDTH + 8
                                        + jlte_pkg::PASS_WIDTH;
  localparam int SPINE_RESPONSE_WIDTH = jlte_pkg::TAG_WIDTH + 8 + jlte_pkg::PASS_WIDTH;

  typedef logic [jlte_pkg::REQUEST_WIDTH-1:0]  request_word_t;
  typedef logic [jlte_pkg::RESPONSE_WIDTH-1:0] response_word_t;
  typedef logic [SPINE_REQUEST_WIDTH-1:0]      spine_request_t;
  typedef logic [SPINE_RESPONSE_WIDTH-1:0]     spine_response_t;

  function automatic spine_request_t request_fields(input request_word_t word);
    return {word[jlte_pkg::REQ_PASS_LSB    +: jlte_pkg::PASS_WIDTH],
            word[jlte_pkg::REQ_VALUE_LSB   +: 8],
            word[jlte_pkg::REQ_ADDRESS_LSB +: jlte_pkg::ADDRESS_WIDTH],
            word[jlte_pkg::REQ_KIND_LSB    +: 2],
            word[jlte_pkg::REQ_TAG_LSB     +: jlte_pkg::TAG_WIDTH]};
  endfunction

  function automatic request_word_t request_word(input spine_request_t fields);
    request_word_t word = '0;
    {word[jlte_pkg::REQ_PASS_LSB    +: jlte_pkg::PASS_WIDTH],
     word[jlte_pkg::REQ_VALUE_LSB   +: 8],
     word[jlte_pkg::REQ_ADDRESS_LSB +: jlte_pkg::ADDRESS_WIDTH],
     word[jlte_pkg::REQ_KIND_LSB    +: 2],
     word[jlte_pkg::REQ_TAG_LSB     +: jlte_pkg::TAG_WIDTH]} = fields;
    return word;
  endfunction

  function automatic spine_response_t response_fields(input response_word_t word);
    return {word[jlte_pkg::RSP_PASS_LSB  +: jlte_pkg::PASS_WIDTH],
            word[jlte_pkg::RSP_VALUE_LSB +: 8],
            word[jlte_pkg::RSP_TAG_LSB   +: jlte_pkg::TAG_WIDTH]};
  endfunction

  function automatic response_word_t response_word(input spine_response_t fields);
    response_word_t word = '0;
    {word[jlte_pkg::RSP_PASS_LSB  +: jlte_pkg::PASS_WIDTH],
     word[jlte_pkg::RSP_VALUE_LSB +: 8],
     word[jlte_pkg::RSP_TAG_LSB   +: jlte_pkg::TAG_WIDTH]} = fields;
    return word;
  endfunction

  // ---------------------------------------------------------------------------
  // Saturating 32-bit addition
  // ---------------------------------------------------------------------------

  function automatic logic [31:0] add_saturate(input logic [31:0] a, input logic [31:0] b);
    logic [32:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

  // ---------------------------------------------------------------------------
  // Carry row of a 3:2 compressor, shifted by one place
  // ---------------------------------------------------------------------------

  // The carry out of bit 34 is dropped, because every sum built from these
  // rows fits in 35 bits.
  function automatic logic [34:0] carry_row(input logic [34:0] a, input logic [34:0] b, input logic [34:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

endpackage
