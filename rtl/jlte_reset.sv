// -----------------------------------------------------------------------------
// jlte_reset.sv  Reset synchronizers, core pipeline and AXI reset stretch
// -----------------------------------------------------------------------------

module jlte_reset
  import jlte_top_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             arst_n,
  input  logic             trst_n,
  input  logic             aclk_phase,

  output logic [TILES-1:0] tile_rst_n,
  output logic             tile_rst_next_n,
  output logic             core_rst_n,
  output logic             mbist_rst_n,
  output logic             axi_rst_n,
  output logic             divider_hold
);

  logic       core_sync_n;
  logic       axi_sync_n;
  logic       tap_sync_n;
  logic [1:0] core_stage;
  logic       both_asserted;
  logic [3:0] entry_history;
  logic [1:0] exit_edges;

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------

  jlte_rstsync u_core_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_sync_n)
  );

  jlte_rstsync u_axi_sync (
    .clk       (clk),
    .rst_in_n  (arst_n),
    .rst_out_n (axi_sync_n)
  );

  jlte_rstsync u_tap_sync (
    .clk       (clk),
    .rst_in_n  (trst_n),
    .rst_out_n (tap_sync_n)
  );

  // ---------------------------------------------------------------------------
  // Core reset pipeline
  // ---------------------------------------------------------------------------

  // The last stage has one flop per tile. The top's own core logic and the
  // MBIST controller leave reset in the same cycle as the tiles, and
  // tile_rst_next_n gives each tap's value one cycle ahead.
  always_ff @(posedge clk) begin
    core_stage[0] <= core_sync_n;
    core_stage[1] <= core_stage[0];
    tile_rst_n    <= {TILES{core_stage[1]}};
    core_rst_n    <= core_stage[1];
    mbist_rst_n   <= core_stage[1] && tap_sync_n;
  end

  assign tile_rst_next_n = core_stage[1];

  // ---------------------------------------------------------------------------
  // Divider hold
  // ---------------------------------------------------------------------------

  assign both_asserted = !core_sync_n && !axi_sync_n;

  // The divider stops only after four clk cycles with both resets asserted,
  // so that the AXI flops have taken their reset on two aclk edges first.
  // The history and the synchronizers power up in any state and prove no
  // edge, so the divider also waits for the AXI handshake outputs to read 0.
  always_ff @(posedge clk) begin
    entry_history <= {entry_history[2:0], both_asserted};
  end

  assign divider_hold = both_asserted && (&entry_history);

  // ---------------------------------------------------------------------------
  // AXI reset stretch
  // ---------------------------------------------------------------------------

  // Count two aclk edges after the synchronized release before letting the
  // AXI domain go.
  always_ff @(posedge clk) begin
    if (!axi_sync_n) begin
      exit_edges <= 2'd0;
    end else if (aclk_phase && exit_edges != 2'd2) begin
      exit_edges <= exit_edges + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    axi_rst_n <= axi_sync_n && (exit_edges == 2'd2);
  end

endmodule
