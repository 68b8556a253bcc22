// -----------------------------------------------------------------------------
// jlte_sequencer.sv  Litmus thread sequencer with program store and skew
// -----------------------------------------------------------------------------

module jlte_sequencer
  import jlte_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,

  // Program write
  input  logic                     program_write,
  input  logic [3:0]               program_op,
  input  logic [PROGRAM_WIDTH-1:0] write_word,

  // Settings
  input  logic [4:0]               length,
  input  logic [LFSR_WIDTH-1:0]    seed,
  input  logic [3:0]               bias,

  // Run control
  input  logic                     running,
  input  logic                     run_start,
  input  logic                     restart,
  input  logic                     outstanding,
  input  logic                     grant,
  output logic                     eligible,
  output logic                     done,

  // Current request
  output logic [3:0]               op,
  output logic                     store,
  output logic [2:0]               slot,
  output logic [7:0]               value,

  // Program lookup for responses
  output logic [OPS-1:0]           op_load,
  output logic [OPS-1:0][2:0]      op_byte
);

  // ---------------------------------------------------------------------------
  // Program store, one clock gate per word
  // ---------------------------------------------------------------------------

  program_word_t program_word [OPS];

  for (genvar index = 0; index < OPS; index++) begin : g_word
    logic          word_enable;
    logic          word_clk;
    program_word_t word_q;

    // In reset the gate stays open and the word loads the cleared write data
    assign word_enable = !rst_n || (program_write && program_op == 4'(index));

    jlte_clkgate u_gate (
      .clk       (clk),
      .enable    (word_enable),
      .test_mode (test_mode),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= write_word;
    end

    assign program_word[index] = word_q;
    assign op_load[index]      = word_q.kind == OP_LOAD;
    assign op_byte[index]      = word_q.tuple_byte;
  end

  // ---------------------------------------------------------------------------
  // Skew generator
  // ---------------------------------------------------------------------------

  logic [5:0] random;

  jlte_lfsr u_lfsr (
    .clk    (clk),
    .load   (run_start),
    .seed   (seed),
    .shift  (running),
    .random (random)
  );

  // ---------------------------------------------------------------------------
  // Current operation
  // ---------------------------------------------------------------------------

  logic [1:0]            current_kind;
  logic [2:0]            current_slot;
  logic [7:0]            current_value;
  logic [5:0]            current_mask;
  logic [3:0]            pc;
  logic                  active;
  logic                  first;
  logic                  expired;
  logic [SKEW_WIDTH-1:0] counter;

  logic [3:0]            pc_next;
  logic [4:0]            retired_count;
  logic [5:0]            random_skew;
  logic [SKEW_WIDTH-1:0] skew;
  logic                  skew_zero;
  logic                  ready;
  logic                  access;
  logic                  fence_retire;
  logic                  retire;
  logic                  begin_iteration;

  assign pc_next       = pc + 4'd1;
  assign retired_count = {1'b0, pc} + 5'd1;
  assign random_skew   = random & current_mask;
  assign skew          = SKEW_WIDTH'(bias) + SKEW_WIDTH'(random_skew);

  // Zero skew is found without the adder, since it feeds the grant path
  assign skew_zero = bias == 4'd0 && random_skew == 6'd0;

  assign ready           = active && (first ? skew_zero : expired);
  assign access          = current_kind == OP_LOAD || current_kind == OP_STORE;
  assign eligible        = running && ready && access;
  assign fence_retire    = running && ready && !access && !outstanding;
  assign retire          = grant || fence_retire;
  assign begin_iteration = run_start || restart;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active  <= 1'b0;
      first   <= 1'b0;
      expired <= 1'b0;
    end else if (begin_iteration) begin
      active  <= length != 5'd0;
      first   <= 1'b1;
      expired <= 1'b0;
    end else if (retire) begin
      active  <= retired_count < length;
      first   <= 1'b1;
      expired <= 1'b0;
    end else if (running && active && first) begin
      first   <= 1'b0;
      expired <= skew <= SKEW_WIDTH'(1);
    end else if (running && active && !expired) begin
      expired <= counter == SKEW_WIDTH'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (begin_iteration) begin
      pc            <= 4'd0;
      current_kind  <= program_word[0].kind;
      current_slot  <= program_word[0].slot;
      current_value <= program_word[0].value;
      current_mask  <= program_word[0].skew_mask;
    end else if (retire) begin
      pc            <= pc_next;
      current_kind  <= program_word[pc_next].kind;
      current_slot  <= program_word[pc_next].slot;
      current_value <= program_word[pc_next].value;
      current_mask  <= program_word[pc_next].skew_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (running && active && first) begin
      counter <= skew - SKEW_WIDTH'(1);
    end else if (running && active && !expired) begin
      counter <= counter - SKEW_WIDTH'(1);
    end
  end

  assign done  = !active;
  assign op    = pc;
  assign store = current_kind == OP_STORE;
  assign slot  = current_slot;
  assign value = current_value;

endmodule
