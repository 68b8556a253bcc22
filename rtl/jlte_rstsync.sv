// -----------------------------------------------------------------------------
// jlte_rstsync.sv  Reset synchronizer, both edges synchronized
// -----------------------------------------------------------------------------

module jlte_rstsync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic first_stage;

  // The assertion is synchronized as well, because no flop behind this
  // synchronizer has an asynchronous clear.
  always_ff @(posedge clk) begin
    first_stage <= rst_in_n;
    rst_out_n   <= first_stage;
  end

endmodule
