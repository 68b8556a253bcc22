// -----------------------------------------------------------------------------
// jlte_bin_counters.sv  Bin and event counters with read-and-clear drain
// -----------------------------------------------------------------------------

module jlte_bin_counters
  import jlte_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_mode,

  // Events
  input  logic                         classified,
  input  logic [4:0]                   bin,
  input  logic                         dropped,
  input  logic [THREADS-1:0]           slip,

  // Drain port
  input  logic                         drn_req,
  input  logic [DRAIN_INDEX_WIDTH-1:0] drn_index,
  output logic                         drn_valid,
  output logic [COUNT_WIDTH-1:0]       drn_data
);

  // ---------------------------------------------------------------------------
  // Drain edge registers
  // ---------------------------------------------------------------------------

  logic                         request;
  logic [DRAIN_INDEX_WIDTH-1:0] index;
  logic [63:0]                  clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= drn_req;
    end
  end

  always_ff @(posedge clk) begin
    index <= drn_index;
  end

  // A drain clears its counter and keeps an increment of the same cycle
  always_comb begin
    clear        = '0;
    clear[index] = request;
  end

  // ---------------------------------------------------------------------------
  // Bin counters
  // ---------------------------------------------------------------------------

  // At most one bin counts in a cycle, so the bins share one incrementer and
  // each bin is clocked only when it counts, clears or resets
  logic [BINS-1:0][COUNT_WIDTH-1:0] bin_count;
  logic [COUNT_WIDTH-1:0]           bin_selected;
  logic [COUNT_WIDTH:0]             bin_sum;
  logic [COUNT_WIDTH-1:0]           bin_next;

  assign bin_selected = bin_count[bin];
  assign bin_sum      = {1'b0, bin_selected} + (COUNT_WIDTH+1)'(1);
  assign bin_next     = bin_sum[COUNT_WIDTH-1:0] | {COUNT_WIDTH{bin_sum[COUNT_WIDTH]}};

  for (genvar counter = 0; counter < BINS; counter++) begin : g_bin
    logic                   hit;
    logic                   bin_enable;
    logic                   bin_clk;
    logic [COUNT_WIDTH-1:0] count;

    assign hit        = classified && bin == 5'(counter);
    assign bin_enable = hit || clear[counter] || !rst_n;

    jlte_clkgate u_gate (
      .clk       (clk),
      .enable    (bin_enable),
      .test_mode (test_mode),
      .gated_clk (bin_clk)
    );

    always_ff @(posedge bin_clk) begin
      if (!rst_n) begin
        count <= '0;
      end else if (clear[counter]) begin
        count <= COUNT_WIDTH'(hit);
      end else begin
        count <= bin_next;
      end
    end

    assign bin_count[counter] = count;
  end

  // ---------------------------------------------------------------------------
  // Event counters
  // ---------------------------------------------------------------------------

  logic [COUNT_WIDTH-1:0] iterations;
  logic [COUNT_WIDTH-1:0] drops;
  logic [COUNT_WIDTH-1:0] slips;
  logic [COUNT_WIDTH:0]   iterations_sum;
  logic [COUNT_WIDTH:0]   drops_sum;
  logic [COUNT_WIDTH:0]   slips_sum;
  logic [2:0]             slip_count;

  assign slip_count     = 3'(slip[0]) + 3'(slip[1]) + 3'(slip[2]) + 3'(slip[3]);
  assign iterations_sum = {1'b0, iterations} + (COUNT_WIDTH+1)'(classified);
  assign drops_sum      = {1'b0, drops} + (COUNT_WIDTH+1)'(dropped);
  assign slips_sum      = {1'b0, slips} + (COUNT_WIDTH+1)'(slip_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iterations <= '0;
      drops      <= '0;
      slips      <= '0;
    end else begin
      if (clear[DRAIN_ITERATIONS]) begin
        iterations <= COUNT_WIDTH'(classified);
      end else begin
        iterations <= iterations_sum[COUNT_WIDTH-1:0] | {COUNT_WIDTH{iterations_sum[COUNT_WIDTH]}};
      end
      if (clear[DRAIN_DROPPED]) begin
        drops <= COUNT_WIDTH'(dropped);
      end else begin
        drops <= drops_sum[COUNT_WIDTH-1:0] | {COUNT_WIDTH{drops_sum[COUNT_WIDTH]}};
      end
      if (clear[DRAIN_SLIPS]) begin
        slips <= COUNT_WIDTH'(slip_count);
      end else begin
        slips <= slips_sum[COUNT_WIDTH-1:0] | {COUNT_WIDTH{slips_sum[COUNT_WIDTH]}};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Drain read
  // ---------------------------------------------------------------------------

  logic [COUNT_WIDTH-1:0] selected;

  always_comb begin
    if (index < DRAIN_INDEX_WIDTH'(BINS)) begin
      selected = bin_count[index[4:0]];
    end else if (index == DRAIN_INDEX_WIDTH'(DRAIN_ITERATIONS)) begin
      selected = iterations;
    end else if (index == DRAIN_INDEX_WIDTH'(DRAIN_DROPPED)) begin
      selected = drops;
    end else if (index == DRAIN_INDEX_WIDTH'(DRAIN_SLIPS)) begin
      selected = slips;
    end else begin
      selected = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drn_valid <= 1'b0;
      drn_data  <= '0;
    end else begin
      drn_valid <= request;
      drn_data  <= request ? selected : '0;
    end
  end

endmodule
