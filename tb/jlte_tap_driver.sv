// -----------------------------------------------------------------------------
// jlte_tap_driver.sv  TCK source and user data register access
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module jlte_tap_driver (
  output logic tck,
  output logic tap_sel,
  output logic tap_capture,
  output logic tap_shift,
  output logic tap_update,
  output logic tap_tdi,
  input  logic tap_tdo
);

  // ---------------------------------------------------------------------------
  // TCK, 40 ns, free phase against the core clock
  // ---------------------------------------------------------------------------
  localparam realtime HALF_PERIOD = 20.0ns;

  bit      running = 1'b1;
  realtime phase   = 0.0ns;

  initial begin
    tck         = 1'b0;
    tap_sel     = 1'b0;
    tap_capture = 1'b0;
    tap_shift   = 1'b0;
    tap_update  = 1'b0;
    tap_tdi     = 1'b0;
    phase = real'($urandom_range(39000)) * 1.0ps;
    #(phase);
    forever begin
      #(HALF_PERIOD);
      tck = running;
      #(HALF_PERIOD);
      tck = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // One capture, eight shifts and an optional update
  // ---------------------------------------------------------------------------
  // Inputs change on the falling edge; TDO is sampled 1 ns before the rising
  // edge, so it is read correctly whichever TCK edge updates it.
  task automatic scan(input logic [7:0] shift_in, input bit update, output logic [7:0] shift_out);
    @(negedge tck);
    tap_sel = 1'b1;
    tap_capture = 1'b1;
    for (int i = 0; i < 8; i++) begin
      @(negedge tck);
      tap_capture = 1'b0;
      tap_shift = 1'b1;
      tap_tdi = shift_in[i];
      #(HALF_PERIOD - 1.0ns);
      shift_out[i] = tap_tdo;
    end
    @(negedge tck);
    tap_shift = 1'b0;
    tap_update = update;
    @(negedge tck);
    tap_update = 1'b0;
    tap_sel = 1'b0;
    tap_tdi = 1'b0;
  endtask

endmodule
