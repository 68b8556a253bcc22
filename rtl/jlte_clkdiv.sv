// -----------------------------------------------------------------------------
// jlte_clkdiv.sv  AXI clock divider with scan bypass
// -----------------------------------------------------------------------------

module jlte_clkdiv (
  input  logic clk,
  input  logic hold_request,
  input  logic test_mode,
  output logic aclk,
  output logic aclk_phase
);

  logic hold;
  logic divide;
  logic test_mode_n;

  // ---------------------------------------------------------------------------
  // Divide by two
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    hold   <= hold_request;
    divide <= !hold && !divide;
  end

  // In zero-delay simulation aclk rises after the clk flops have taken their
  // new values, whereas the cells take the old ones. Every clk signal that
  // aclk logic reads is therefore a level or a two-cycle pulse, which is seen
  // once under either order.

  // High in the clk cycle that ends on an aclk rising edge
  always_ff @(posedge clk) begin
    aclk_phase <= !hold_request && (hold || divide);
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
