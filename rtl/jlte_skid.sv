// -----------------------------------------------------------------------------
// jlte_skid.sv  Two-entry skid buffer with registered ready
// -----------------------------------------------------------------------------

module jlte_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             accept;
  logic             main_free;
  logic             main_load;
  logic             skid_load;
  logic             out_valid_next;
  logic             skid_valid_next;
  logic             main_clk;
  logic             skid_clk;

  assign accept    = in_valid && in_ready;
  assign main_free = !out_valid || out_ready;
  assign main_load = main_free && (skid_valid || accept);
  assign skid_load = accept && !main_free;

  // ---------------------------------------------------------------------------
  // Occupancy
  // ---------------------------------------------------------------------------

  always_comb begin
    if (main_free) begin
      out_valid_next  = skid_valid || accept;
      skid_valid_next = 1'b0;
    end else begin
      out_valid_next  = 1'b1;
      skid_valid_next = skid_valid || accept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      out_valid  <= out_valid_next;
      skid_valid <= skid_valid_next;
      in_ready   <= !skid_valid_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Data
  // ---------------------------------------------------------------------------

  // Both entries are clock gated, which leaves one multiplexer per bit in
  // front of the output entry and none in front of the skid entry.
  jlte_clkgate u_main_gate (
    .clk       (clk),
    .enable    (main_load),
    .test_mode (test_mode),
    .gated_clk (main_clk)
  );

  jlte_clkgate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .test_mode (test_mode),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    out_data <= skid_valid ? skid_data : in_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

endmodule
