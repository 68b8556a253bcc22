// -----------------------------------------------------------------------------
// ICGx1_ASAP7_75t_R.sv  Simulation model of the kit's clock gate
// -----------------------------------------------------------------------------

// The kit's own model drives its internal nets from timing checks only, so
// it cannot run in Verilator. This model keeps the cell's function: the
// enable is latched while the clock is low and gates the next high phase.

module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
