// -----------------------------------------------------------------------------
// jlte_tap_dr.sv  TAP user data register for MBIST start and result
// -----------------------------------------------------------------------------

module jlte_tap_dr (
  input  logic       tck,
  input  logic       trst_n,
  input  logic       tap_sel,
  input  logic       tap_capture,
  input  logic       tap_shift,
  input  logic       tap_update,
  input  logic       tap_tdi,
  output logic       tap_tdo,

  // MBIST controller, clk domain
  input  logic       mbist_active,
  input  logic       mbist_done,
  input  logic [3:0] mbist_fail,

  // Update register bit 0
  output logic       run_request
);

  logic [7:0] data;
  logic       running_sync;
  logic       done_sync;
  logic [3:0] fail_held;
  logic [7:0] capture_word;

  // ---------------------------------------------------------------------------
  // Status into tck
  // ---------------------------------------------------------------------------

  // trst_n also resets the MBIST controller, so the synchronizer is cleared
  // with it. Otherwise, with tck stopped, it would keep a done from before
  // the reset for the first capture.
  jlte_sync2_clear #(
    .WIDTH (2)
  ) u_status_sync (
    .clk     (tck),
    .clear_n (trst_n),
    .d       ({mbist_active, mbist_done}),
    .q       ({running_sync, done_sync})
  );

  // The fail flags cross as a held word. They change one clk cycle before
  // done rises, so they are stable at the edge on which the synchronized
  // done rises, and are then held here for as long as it reads 1. A sample
  // taken while the flags change is never shown, because the capture masks
  // it with the synchronized done.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      fail_held <= 4'd0;
    end else if (!done_sync) begin
      fail_held <= mbist_fail;
    end
  end

  // Between running and done both bits are 1 for one clk cycle, which the
  // capture shows as done
  assign capture_word = {fail_held & {4{done_sync}}, 2'b00, running_sync && !done_sync, done_sync};

  // ---------------------------------------------------------------------------
  // Data and update registers
  // ---------------------------------------------------------------------------

  // Cleared asynchronously by trst_n so that the register is defined with
  // tck stopped. Only bit 0 of the update register has a function, so only
  // that bit is kept.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      data <= 8'd0;
    end else if (tap_sel && tap_capture) begin
      data <= capture_word;
    end else if (tap_sel && tap_shift) begin
      data <= {tap_tdi, data[7:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      run_request <= 1'b0;
    end else if (tap_sel && tap_update) begin
      run_request <= data[0];
    end
  end

  assign tap_tdo = data[0];

endmodule
