// -----------------------------------------------------------------------------
// jlte_clkdiv.sv  AXI clock divider with scan bypass
// -----------------------------------------------------------------------------

module jlte_clkdiv (
  input  logic       clk,
  input  logic       hold_request,
  input  logic [4:0] axi_handshakes,
  input  logic       test_mode,
  output logic       aclk,
  output logic       aclk_phase
);

  logic hold;
  logic requested;
  logic restart;
  logic divide;
  logic test_mode_n;

  // ---------------------------------------------------------------------------
  // Divide by two
  // ---------------------------------------------------------------------------

  // The request rests on flops that power up in any state, so aclk stops
  // only once the AXI handshake outputs also read 0. Until then it runs and
  // its edges reset them.
  always_ff @(posedge clk) begin
    hold      <= hold_request && !(|axi_handshakes);
    requested <= hold_request;
    divide    <= !hold && !restart && !divide;
  end

  // The end of a request sets the low phase, as the end of the hold does. In
  // silicon the hold is always on by then, but from an unknown start it stays
  // unknown in four-state simulation, and only this makes aclk known again.
  assign restart = requested && !hold_request;

  // In zero-delay simulation aclk rises after the clk flops have taken their
  // new values, whereas the cells take the old ones. Every clk signal that
  // aclk logic reads is therefore a level or a two-cycle pulse, which is seen
  // once under either order.

  // High in the clk cycle that ends on an aclk rising edge
  always_ff @(posedge clk) begin
    aclk_phase <= !hold_request && (hold || restart || divide);
  end

  // ---------------------------------------------------------------------------
  // Scan bypass
  // ---------------------------------------------------------------------------

  // Kit cells are instantiated so that synthesis keeps the mux as one cell,
  // and the generated aclk is defined on the output of u_aclk_mux.
  INVx1_ASAP7_75t_R u_test_mode_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x2_ASAP7_75t_R u_aclk_mux (
    .A1 (clk),
    .A2 (test_mode),
    .B1 (divide),
    .B2 (test_mode_n),
    .Y  (aclk)
  );

endmodule
