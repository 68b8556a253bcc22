// -----------------------------------------------------------------------------
// jlte_arbiter.sv  Round-robin issue arbiter with slip detection
// -----------------------------------------------------------------------------

module jlte_arbiter
  import jlte_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               run_start,
  input  logic [THREADS-1:0] eligible,
  input  logic               port_free,
  output logic [THREADS-1:0] select,
  output logic [THREADS-1:0] grant,
  output logic [THREADS-1:0] slip
);

  // ---------------------------------------------------------------------------
  // Round robin after the last granted thread
  // ---------------------------------------------------------------------------

  // Thread 0 comes first after reset and after every start

  logic [1:0] last;
  logic [1:0] granted;

  always_comb begin
    select = '0;
    for (int step = THREADS - 1; step >= 0; step--) begin
      if (eligible[last + 2'(step + 1)]) begin
        select = '0;
        select[last + 2'(step + 1)] = 1'b1;
      end
    end
  end

  assign grant   = port_free ? select : '0;
  assign granted = {grant[3] || grant[2], grant[3] || grant[1]};

  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      last <= 2'd3;
    end else if (grant != '0) begin
      last <= granted;
    end
  end

  // ---------------------------------------------------------------------------
  // Slips, registered for the counter
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slip <= '0;
    end else begin
      slip <= eligible & ~grant;
    end
  end

endmodule
