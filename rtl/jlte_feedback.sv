// -----------------------------------------------------------------------------
// jlte_feedback.sv  Skew feedback: least-seen allowed bin picks the bias
// -----------------------------------------------------------------------------

module jlte_feedback (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_rst_n,

  // Counts of the running test, two bins per word, in bin order
  input  logic        word_valid,
  input  logic [3:0]  word_pair,
  input  logic [63:0] word,

  // AXI registers
  input  logic [31:0] mask,
  output logic [4:0]  bias_bin,
  input  logic [15:0] bias_value,

  // Bias broadcast
  output logic        bias_req,
  output logic [15:0] bias_data,
  input  logic        bias_grant,

  // FB_LAST
  output logic [4:0]  last_bin,
  output logic        last_valid
);

  logic        best_valid;
  logic [31:0] best_count;
  logic [4:0]  best_bin;

  logic        base_valid;
  logic [31:0] even_count;
  logic [31:0] odd_count;
  logic [4:0]  even_bin;
  logic [4:0]  odd_bin;
  logic        even_allowed;
  logic        odd_allowed;
  logic        even_below_best;
  logic        odd_below_best;
  logic        odd_below_even;
  logic        take_even;
  logic        take_odd;
  logic        next_valid;
  logic [31:0] next_count;
  logic [4:0]  next_bin;

  // ---------------------------------------------------------------------------
  // Least count among the allowed bins
  // ---------------------------------------------------------------------------

  assign even_count   = word[31:0];
  assign odd_count    = word[63:32];
  assign even_bin     = {word_pair, 1'b0};
  assign odd_bin      = {word_pair, 1'b1};
  assign even_allowed = mask[even_bin];
  assign odd_allowed  = mask[odd_bin];

  // Pair 0 starts a new search. Strict comparisons in bin order leave the
  // lowest bin on a tie. The three comparisons run in parallel.
  assign base_valid      = best_valid && word_pair != 4'd0;
  assign even_below_best = even_count < best_count;
  assign odd_below_best  = odd_count < best_count;
  assign odd_below_even  = odd_count < even_count;

  assign take_even = even_allowed && (!base_valid || even_below_best);
  assign take_odd  = odd_allowed
                  && ((!base_valid && !even_allowed)
                   || (take_even && odd_below_even)
                   || (!take_even && base_valid && odd_below_best));

  always_comb begin
    next_valid = base_valid || even_allowed || odd_allowed;
    if (take_odd) begin
      next_count = odd_count;
      next_bin   = odd_bin;
    end else if (take_even) begin
      next_count = even_count;
      next_bin   = even_bin;
    end else begin
      next_count = best_count;
      next_bin   = best_bin;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
    end else if (word_valid) begin
      best_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      best_count <= next_count;
      best_bin   <= next_bin;
    end
  end

  // ---------------------------------------------------------------------------
  // Bias broadcast
  // ---------------------------------------------------------------------------

  // An empty mask leaves no candidate and sends nothing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bias_req <= 1'b0;
    end else if (word_valid && word_pair == 4'd15 && next_valid) begin
      bias_req <= 1'b1;
    end else if (bias_grant) begin
      bias_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid && word_pair == 4'd15) begin
      bias_bin <= next_bin;
    end
  end

  assign bias_data = bias_value;

  // FB_LAST is an AXI register, cleared by the AXI reset only
  always_ff @(posedge clk) begin
    if (!axi_rst_n) begin
      last_bin   <= 5'd0;
      last_valid <= 1'b0;
    end else if (bias_req && bias_grant) begin
      last_bin   <= bias_bin;
      last_valid <= 1'b1;
    end
  end

endmodule
