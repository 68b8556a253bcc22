// -----------------------------------------------------------------------------
// jlte_cam.sv  Allowed-set CAM of the tile classifier
// -----------------------------------------------------------------------------

module jlte_cam
  import jlte_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  // Entry write
  input  logic                   cam_write,
  input  logic [4:0]             cam_entry,
  input  logic [2:0]             cam_field,
  input  logic [31:0]            write_data,

  // Classification
  input  logic [TUPLE_WIDTH-1:0] tuple,
  output logic [4:0]             bin,
  output logic                   forbidden
);

  // ---------------------------------------------------------------------------
  // Entry storage, one clock gate per field
  // ---------------------------------------------------------------------------

  logic [31:0] value_low   [ENTRIES];
  logic [31:0] value_high  [ENTRIES];
  logic [31:0] mask_low    [ENTRIES];
  logic [31:0] mask_high   [ENTRIES];
  logic        entry_valid [ENTRIES];
  logic [4:0]  entry_bin   [ENTRIES];

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic [CAM_FIELDS-1:0] field_enable;
    logic [CAM_FIELDS-1:0] field_clk;
    logic [31:0]           value_low_q;
    logic [31:0]           value_high_q;
    logic [31:0]           mask_low_q;
    logic [31:0]           mask_high_q;
    logic                  valid_q;
    logic [4:0]            bin_q;

    for (genvar field = 0; field < CAM_FIELDS; field++) begin : g_field
      logic write_field;

      assign write_field = cam_write && cam_entry == 5'(entry) && cam_field == 3'(field);

      // The control field is clocked in reset and loads the cleared write
      // data, which clears its valid bit
      if (field == CAM_CONTROL) begin : g_control
        assign field_enable[field] = write_field || !rst_n;
      end else begin : g_data
        assign field_enable[field] = write_field;
      end

      jlte_clkgate u_gate (
        .clk       (clk),
        .enable    (field_enable[field]),
        .test_mode (test_mode),
        .gated_clk (field_clk[field])
      );
    end

    always_ff @(posedge field_clk[CAM_VALUE_LOW]) begin
      value_low_q <= write_data;
    end

    always_ff @(posedge field_clk[CAM_VALUE_HIGH]) begin
      value_high_q <= write_data;
    end

    always_ff @(posedge field_clk[CAM_MASK_LOW]) begin
      mask_low_q <= write_data;
    end

    always_ff @(posedge field_clk[CAM_MASK_HIGH]) begin
      mask_high_q <= write_data;
    end

    always_ff @(posedge field_clk[CAM_CONTROL]) begin
      valid_q <= write_data[5];
      bin_q   <= write_data[4:0];
    end

    assign value_low[entry]   = value_low_q;
    assign value_high[entry]  = value_high_q;
    assign mask_low[entry]    = mask_low_q;
    assign mask_high[entry]   = mask_high_q;
    assign entry_valid[entry] = valid_q;
    assign entry_bin[entry]   = bin_q;
  end

  // ---------------------------------------------------------------------------
  // Compare stage
  // ---------------------------------------------------------------------------

  logic [ENTRIES-1:0] hit;
  logic [ENTRIES-1:0] match;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      logic [TUPLE_WIDTH-1:0] difference;
      difference = (tuple ^ {value_high[entry], value_low[entry]}) & {mask_high[entry], mask_low[entry]};
      hit[entry] = entry_valid[entry] && difference == '0;
    end
  end

  always_ff @(posedge clk) begin
    match <= hit;
  end

  // ---------------------------------------------------------------------------
  // Reduction stage
  // ---------------------------------------------------------------------------

  // Binary tree over 32 leaves: each node keeps the lower half when it matched
  localparam int LEVELS = 5;

  logic [MAX_ENTRIES-1:0]      node_found [LEVELS+1];
  logic [MAX_ENTRIES-1:0][4:0] node_bin   [LEVELS+1];

  always_comb begin
    node_found[0] = '0;
    node_bin[0]   = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      node_found[0][entry] = match[entry];
      node_bin[0][entry]   = entry_bin[entry];
    end
    for (int level = 1; level <= LEVELS; level++) begin
      node_found[level] = '0;
      node_bin[level]   = '0;
      for (int node = 0; node < (MAX_ENTRIES >> level); node++) begin
        node_found[level][node] = node_found[level-1][2*node] || node_found[level-1][2*node+1];
        node_bin[level][node]   = node_found[level-1][2*node] ? node_bin[level-1][2*node] : node_bin[level-1][2*node+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bin       <= '0;
      forbidden <= 1'b0;
    end else begin
      bin       <= node_found[LEVELS][0] ? node_bin[LEVELS][0] : 5'(FORBIDDEN_BIN);
      forbidden <= !node_found[LEVELS][0];
    end
  end

endmodule
