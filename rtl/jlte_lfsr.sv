// -----------------------------------------------------------------------------
// jlte_lfsr.sv  Skew generator, 16-bit Fibonacci LFSR
// -----------------------------------------------------------------------------

module jlte_lfsr
  import jlte_pkg::*;
(
  input  logic                  clk,
  input  logic                  load,
  input  logic [LFSR_WIDTH-1:0] seed,
  input  logic                  shift,
  output logic [5:0]            random
);

  logic [LFSR_WIDTH-1:0] state;

  // Taps x^16 + x^14 + x^13 + x^11 + 1
  logic feedback;

  assign feedback = state[15] ^ state[13] ^ state[12] ^ state[10];

  // A zero seed would lock the register, so it loads as 1
  always_ff @(posedge clk) begin
    if (load) begin
      state <= (seed == '0) ? LFSR_WIDTH'(1) : seed;
    end else if (shift) begin
      state <= {state[LFSR_WIDTH-2:0], feedback};
    end
  end

  assign random = state[5:0];

endmodule
