// -----------------------------------------------------------------------------
// jlte_tile_control.sv  Tile run state, iteration count and classification token
// -----------------------------------------------------------------------------

module jlte_tile_control
  import jlte_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // Commands and settings
  input  logic                        run_start,
  input  logic                        run_stop,
  input  logic [COUNT_WIDTH-1:0]      iteration_limit,
  input  logic [ADDRESS_WIDTH-1:0]    base,

  // Iteration state
  input  logic [THREADS-1:0]          done,
  input  logic                        table_busy,
  input  logic                        table_empty_next,
  input  logic                        dropped,
  input  logic                        forbidden,

  output logic                        running,
  output logic                        restart,
  output logic                        classified,
  output logic [WRAP_WIDTH-1:0]       wrap,
  output logic [ADDRESS_WIDTH-1:6]    iteration_base,
  output logic [ADDRESS_WIDTH-1:6]    iteration_next,
  output logic [5:0]                  base_low,

  // Status
  output logic                        sts_busy,
  output logic                        sts_forbidden,
  output logic                        sts_dropped,
  output logic [ITERATION_WIDTH-1:0]  sts_iteration
);

  // ---------------------------------------------------------------------------
  // Classification token
  // ---------------------------------------------------------------------------

  // The token leaves with the tuple update of the last response and passes
  // the compare and reduction stages to the counters
  logic open;
  logic launch;
  logic compare_token;
  logic reduce_token;
  logic count_token;
  logic final_iteration;

  assign launch     = running && open && done == '1 && table_empty_next;
  assign classified = count_token;
  assign restart    = count_token && running && !final_iteration;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_token <= 1'b0;
      reduce_token  <= 1'b0;
      count_token   <= 1'b0;
    end else begin
      compare_token <= launch;
      reduce_token  <= compare_token;
      count_token   <= reduce_token;
    end
  end

  // One token per iteration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
    end else if (run_start || restart) begin
      open <= 1'b1;
    end else if (launch) begin
      open <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Run state
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (run_start) begin
      running <= 1'b1;
    end else if (run_stop || (count_token && final_iteration)) begin
      running <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Iteration count
  // ---------------------------------------------------------------------------

  // Bits [15:0] are the iteration and bits [27:16] the wrap count of the pass
  logic [COUNT_WIDTH-1:0] completed;
  logic [COUNT_WIDTH-1:0] completed_next;

  assign completed_next = completed + COUNT_WIDTH'(1);

  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      completed <= '0;
    end else if (count_token) begin
      completed <= completed_next;
    end
  end

  // Registered compare, settled long before the next token
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      final_iteration <= 1'b0;
    end else begin
      final_iteration <= iteration_limit != '0 && completed_next == iteration_limit;
    end
  end

  assign wrap          = completed[ITERATION_WIDTH +: WRAP_WIDTH];
  assign sts_iteration = completed[ITERATION_WIDTH-1:0];

  // ---------------------------------------------------------------------------
  // Iteration base address
  // ---------------------------------------------------------------------------

  // The bases of this iteration and of the next are both held, so a slot
  // carry into bit 6 costs no adder on the issue path
  logic                     last_of_wrap;
  logic                     reload;
  logic [ADDRESS_WIDTH-1:6] base_high;
  logic [ADDRESS_WIDTH-1:6] base_high_next;
  logic [ADDRESS_WIDTH-1:6] iteration_after;

  assign base_high       = base[ADDRESS_WIDTH-1:6];
  assign base_high_next  = base_high + (ADDRESS_WIDTH-6)'(1);
  assign iteration_after = iteration_next + (ADDRESS_WIDTH-6)'(1);
  assign reload          = run_start || (count_token && last_of_wrap);

  // Registered ahead, since the count only moves with a token
  always_ff @(posedge clk) begin
    last_of_wrap <= completed[ITERATION_WIDTH-1:0] == '1;
  end

  always_ff @(posedge clk) begin
    if (reload) begin
      iteration_base <= base_high;
      iteration_next <= base_high_next;
      base_low       <= base[5:0];
    end else if (count_token) begin
      iteration_base <= iteration_next;
      iteration_next <= iteration_after;
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_busy <= 1'b0;
    end else begin
      sts_busy <= run_start || running || table_busy || compare_token || reduce_token || count_token;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      sts_forbidden <= 1'b0;
      sts_dropped   <= 1'b0;
    end else begin
      if (count_token && forbidden) begin
        sts_forbidden <= 1'b1;
      end
      if (dropped) begin
        sts_dropped <= 1'b1;
      end
    end
  end

endmodule
