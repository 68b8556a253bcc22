// -----------------------------------------------------------------------------
// jlte_broadcast.sv  Configuration broadcast onto the tile cfg bus
// -----------------------------------------------------------------------------

module jlte_broadcast
  import jlte_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // Run word from run control, never waits
  input  logic        run_valid,
  input  logic [31:0] run_data,

  // Bias from the feedback controller
  input  logic        bias_req,
  input  logic [15:0] bias_data,
  output logic        bias_grant,

  // Configuration write from the AXI side
  input  logic        config_req,
  input  logic        config_all,
  input  logic [2:0]  config_tile,
  input  logic [11:0] config_addr,
  input  logic [31:0] config_data,
  output logic        config_grant,

  // Bus to the attach stages
  output logic        cfg_valid,
  output logic        cfg_all,
  output logic [2:0]  cfg_tile,
  output logic [11:0] cfg_addr,
  output logic [31:0] cfg_data
);

  logic load;
  logic word_clk;

  // ---------------------------------------------------------------------------
  // Fixed priority: run word, bias, configuration
  // ---------------------------------------------------------------------------

  assign bias_grant   = bias_req && !run_valid;
  assign config_grant = config_req && !run_valid && !bias_req;

  assign load = run_valid || bias_req || config_req;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= load;
    end
  end

  jlte_clkgate u_word_gate (
    .clk       (clk),
    .enable    (load),
    .test_mode (test_mode),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (run_valid) begin
      cfg_all  <= 1'b1;
      cfg_tile <= 3'd0;
      cfg_addr <= CFG_RUN;
      cfg_data <= run_data;
    end else if (bias_req) begin
      cfg_all  <= 1'b1;
      cfg_tile <= 3'd0;
      cfg_addr <= CFG_BIAS;
      cfg_data <= {16'd0, bias_data};
    end else begin
      cfg_all  <= config_all;
      cfg_tile <= config_tile;
      cfg_addr <= config_addr;
      cfg_data <= config_data;
    end
  end

endmodule
