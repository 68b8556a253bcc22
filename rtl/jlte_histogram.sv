// -----------------------------------------------------------------------------
// jlte_histogram.sv  Histogram accumulator over the four SRAM banks
// -----------------------------------------------------------------------------

module jlte_histogram
  import jlte_top_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   axi_rst_n,
  input  logic                   test_mode,

  // Drains from run control
  input  logic                   drain_req,
  input  logic                   drain_first,
  input  logic                   drain_feedback,
  input  logic [5:0]             drain_test,
  output logic                   drain_grant,
  output logic                   drain_done,
  output logic                   drain_active,

  // CLEAR recorded on the AXI side
  input  logic                   clear_pending,
  input  logic [5:0]             clear_test,
  output logic                   clear_started,
  output logic                   clear_finished,

  // HIST read
  input  logic                   read_req,
  input  logic [5:0]             read_test,
  input  logic [4:0]             read_bin,
  output logic                   read_done,
  output logic [31:0]            read_data,

  // MBIST and run state
  input  logic                   run_active,
  input  logic                   mbist_pending,
  input  logic                   mbist_active,
  output logic                   mbist_grant,
  output logic                   idle,

  // Tile drain ports through the attach stages
  output logic                   drn_req,
  output logic [5:0]             drn_index,
  input  logic [TILES-1:0][31:0] tile_drn_data,

  // Feedback read stream
  output logic                   feedback_valid,
  output logic [3:0]             feedback_pair,
  output logic [63:0]            feedback_word,

  // Tile totals, read by the AXI side
  input  logic [2:0]             total_tile,
  input  logic [1:0]             total_field,
  output logic [31:0]            total_data,

  // SRAM banks
  output logic [BANKS-1:0]       sram_ce,
  output logic [BANKS-1:0]       sram_we,
  output logic [BANKS-1:0][7:0]  sram_addr,
  output logic [63:0]            sram_wdata,
  input  logic [BANKS-1:0][63:0] sram_rdata
);

  typedef enum logic [2:0] {
    OP_IDLE,
    OP_CLEAR,
    OP_DRAIN,
    OP_FEEDBACK,
    OP_MBIST,
    OP_READ
  } op_t;

  // Operation
  op_t                         op;
  logic [5:0]                  op_test;
  logic                        op_first;
  logic                        op_feedback;
  logic [5:0]                  step;
  logic [5:0]                  beats;
  logic [3:0]                  returns;
  logic                        mbist_granted;
  logic [1:0]                  clear_start_pulse;
  logic [1:0]                  clear_finish_pulse;
  logic                        grant_clear;
  logic                        grant_mbist;
  logic                        grant_read;
  logic [3:0]                  request_delay;
  logic                        beat;
  logic                        drain_finished;
  logic                        feedback_finished;
  logic                        clear_last;

  // Sum of the eight tiles
  logic [TILES-1:0][31:0]      tile_count;
  logic                        valid_in;
  logic [5:0]                  index_in;
  logic [34:0]                 carry_sum;
  logic [34:0]                 carry_bits;
  logic [34:0]                 carry_sum_next;
  logic [34:0]                 carry_bits_next;
  logic [16:0]                 low_total;
  logic [34:16]                high_sum;
  logic [34:16]                high_bits;
  logic [34:16]                high_total;
  logic                        saturated;
  logic [31:0]                 count;
  logic                        valid_a;
  logic                        valid_b;
  logic [4:0]                  bin_a;
  logic [4:0]                  bin_b;

  // Pair read-modify-write
  logic [31:0]                 even_count;
  logic                        pair_form;
  logic                        pair_valid;
  logic [63:0]                 pair_data;
  logic [1:0]                  pair_bank;
  logic [1:0]                  pair_row;
  logic                        hold_valid;
  logic [63:0]                 hold_data;
  logic [1:0]                  hold_bank;
  logic [1:0]                  hold_row;
  logic                        merge_valid;
  logic [63:0]                 merged;
  logic                        even_clk;
  logic                        pair_clk;
  logic                        hold_clk;

  // Bank requests and read return
  logic [BANKS-1:0]            ce_next;
  logic [BANKS-1:0]            we_next;
  logic [BANKS-1:0][7:0]       addr_next;
  logic [BANKS-1:0]            read_return;
  logic [63:0]                 read_word;
  logic                        read_word_valid;
  logic [63:0]                 returned_word;
  logic                        read_clk;

  // Tile totals
  logic [TILES-1:0][2:0][31:0] totals;
  logic                        total_clk;
  logic                        total_update;
  logic                        realign;
  logic [1:0]                  turns;
  logic [1:0]                  total_slot;

  // ---------------------------------------------------------------------------
  // Operation select
  // ---------------------------------------------------------------------------

  // CLEAR goes first, then drains with their feedback read, then MBIST, then
  // HIST reads. Only one operation uses the banks at a time.
  assign grant_clear = op == OP_IDLE && clear_pending;
  assign drain_grant = op == OP_IDLE && !clear_pending && drain_req;
  assign grant_mbist = op == OP_IDLE && !clear_pending && !drain_req && mbist_pending && !run_active;
  assign grant_read  = op == OP_IDLE && !clear_pending && !drain_req && !grant_mbist && read_req;
  assign mbist_grant = grant_mbist;

  assign clear_last        = op == OP_CLEAR && step[1:0] == 2'd3;
  assign drain_finished    = op == OP_DRAIN
                          && beats == 6'(DRAIN_BEATS)
                          && !(valid_in || valid_a || valid_b || pair_valid || hold_valid || merge_valid);
  assign feedback_finished = op == OP_FEEDBACK && read_word_valid && returns == 4'd15;

  assign drain_active = op == OP_DRAIN;
  assign idle         = op == OP_IDLE;

  // Registered, so that run control reloads its drain timer from a flop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_done <= 1'b0;
    end else begin
      drain_done <= (drain_finished && !op_feedback) || feedback_finished;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op <= OP_IDLE;
    end else begin
      case (op)
        OP_IDLE: begin
          if (grant_clear) begin
            op <= OP_CLEAR;
          end else if (drain_grant) begin
            op <= OP_DRAIN;
          end else if (grant_mbist) begin
            op <= OP_MBIST;
          end else if (grant_read) begin
            op <= OP_READ;
          end
        end
        OP_CLEAR: begin
          if (clear_last) begin
            op <= OP_IDLE;
          end
        end
        OP_DRAIN: begin
          if (drain_finished && op_feedback) begin
            op <= OP_FEEDBACK;
          end else if (drain_finished) begin
            op <= OP_IDLE;
          end
        end
        OP_FEEDBACK: begin
          if (feedback_finished) begin
            op <= OP_IDLE;
          end
        end
        OP_MBIST: begin
          if (!mbist_active && !mbist_granted) begin
            op <= OP_IDLE;
          end
        end
        default: begin
          if (read_done) begin
            op <= OP_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (grant_clear) begin
      op_test  <= clear_test;
      op_first <= 1'b0;
    end else if (drain_grant) begin
      op_test     <= drain_test;
      op_first    <= drain_first;
      op_feedback <= drain_feedback;
    end
  end

  // One counter serves every operation: drain index, clear row, feedback pair
  always_ff @(posedge clk) begin
    if (op == OP_IDLE || (op == OP_DRAIN && drain_finished)) begin
      step <= 6'd0;
    end else if (op == OP_DRAIN && step != 6'(DRAIN_BEATS)) begin
      step <= step + 6'd1;
    end else if (op == OP_CLEAR || (op == OP_FEEDBACK && step != 6'd16) || (op == OP_READ && step == 6'd0)) begin
      step <= step + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    mbist_granted <= grant_mbist;
  end

  // Two-cycle pulses for the AXI clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_start_pulse  <= 2'b00;
      clear_finish_pulse <= 2'b00;
    end else begin
      clear_start_pulse  <= {clear_start_pulse[0], grant_clear};
      clear_finish_pulse <= {clear_finish_pulse[0], clear_last};
    end
  end

  assign clear_started  = |clear_start_pulse;
  assign clear_finished = |clear_finish_pulse;

  // ---------------------------------------------------------------------------
  // Drain requests and beats
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drn_req <= 1'b0;
    end else begin
      drn_req <= op == OP_DRAIN && step != 6'(DRAIN_BEATS);
    end
  end

  always_ff @(posedge clk) begin
    drn_index <= step;
  end

  // The tiles answer in lock step, 4 cycles after a request leaves here: the
  // attach stage, the tile's 2-cycle drain latency and the attach stage back.
  // The beat comes from this local copy of the request rather than from the
  // valid flops of eight attach stages spread along the spine.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_delay <= 4'd0;
    end else begin
      request_delay <= {request_delay[2:0], drn_req};
    end
  end

  assign beat = request_delay[3];

  // The tiles answer every index, in order, so the beats are counted here
  always_ff @(posedge clk) begin
    if (op != OP_DRAIN) begin
      beats <= 6'd0;
    end else if (beat) begin
      beats <= beats + 6'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Sum of the eight tiles
  // ---------------------------------------------------------------------------

  // The counts come from the attach stages along the whole spine, so they
  // are registered here before any arithmetic.
  always_ff @(posedge clk) begin
    tile_count <= tile_drn_data;
    index_in   <= beats;
  end

  // Stage A reduces the eight counts to two rows in carry-save form. Stage B
  // adds the low 16 bits of the rows and registers the carry, and the pair
  // stage adds the high bits and saturates on those above 31. A 35-bit sum
  // cannot overflow.
  always_comb begin
    logic [34:0] row_sum [6];
    logic [34:0] row_carry [6];
    row_sum[0]   = 35'(tile_count[0]) ^ 35'(tile_count[1]) ^ 35'(tile_count[2]);
    row_carry[0] = carry_row(35'(tile_count[0]), 35'(tile_count[1]), 35'(tile_count[2]));
    row_sum[1]   = 35'(tile_count[3]) ^ 35'(tile_count[4]) ^ 35'(tile_count[5]);
    row_carry[1] = carry_row(35'(tile_count[3]), 35'(tile_count[4]), 35'(tile_count[5]));
    row_sum[2]   = row_sum[0] ^ row_carry[0] ^ row_sum[1];
    row_carry[2] = carry_row(row_sum[0], row_carry[0], row_sum[1]);
    row_sum[3]   = row_carry[1] ^ 35'(tile_count[6]) ^ 35'(tile_count[7]);
    row_carry[3] = carry_row(row_carry[1], 35'(tile_count[6]), 35'(tile_count[7]));
    row_sum[4]   = row_sum[2] ^ row_carry[2] ^ row_sum[3];
    row_carry[4] = carry_row(row_sum[2], row_carry[2], row_sum[3]);
    row_sum[5]   = row_sum[4] ^ row_carry[4] ^ row_carry[3];
    row_carry[5] = carry_row(row_sum[4], row_carry[4], row_carry[3]);
    carry_sum_next  = row_sum[5];
    carry_bits_next = row_carry[5];
  end

  always_ff @(posedge clk) begin
    carry_sum  <= carry_sum_next;
    carry_bits <= carry_bits_next;
    low_total  <= {1'b0, carry_sum[15:0]} + {1'b0, carry_bits[15:0]};
    high_sum   <= carry_sum[34:16];
    high_bits  <= carry_bits[34:16];
    bin_a      <= index_in[4:0];
    bin_b      <= bin_a;
  end

  assign high_total = high_sum + high_bits + 19'(low_total[16]);
  assign saturated  = |high_total[34:32];
  assign count      = saturated ? 32'hFFFF_FFFF : {high_total[31:16], low_total[15:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_in <= 1'b0;
      valid_a  <= 1'b0;
      valid_b  <= 1'b0;
    end else begin
      valid_in <= beat;
      valid_a  <= valid_in && !index_in[5];
      valid_b  <= valid_a;
    end
  end

  // ---------------------------------------------------------------------------
  // Pair read-modify-write
  // ---------------------------------------------------------------------------

  // Bins 2k and 2k+1 share one word. The even sum waits for the odd one, and
  // the word is then read once and written once, because the macro has no
  // write mask and a second read-modify-write would lose the even half.
  assign pair_form = valid_b && bin_b[0];

  jlte_clkgate u_even_gate (
    .clk       (clk),
    .enable    (valid_b && !bin_b[0]),
    .test_mode (test_mode),
    .gated_clk (even_clk)
  );

  jlte_clkgate u_pair_gate (
    .clk       (clk),
    .enable    (pair_form),
    .test_mode (test_mode),
    .gated_clk (pair_clk)
  );

  jlte_clkgate u_hold_gate (
    .clk       (clk),
    .enable    (pair_valid),
    .test_mode (test_mode),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge even_clk) begin
    even_count <= count;
  end

  always_ff @(posedge pair_clk) begin
    pair_data <= {count, even_count};
    pair_bank <= bin_b[2:1];
    pair_row  <= bin_b[4:3];
  end

  always_ff @(posedge hold_clk) begin
    hold_data <= pair_data;
    hold_bank <= pair_bank;
    hold_row  <= pair_row;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid  <= 1'b0;
      hold_valid  <= 1'b0;
      merge_valid <= 1'b0;
    end else begin
      pair_valid  <= pair_form;
      hold_valid  <= pair_valid;
      merge_valid <= hold_valid;
    end
  end

  // The first drain of a run writes its sums over whatever the row held
  always_comb begin
    if (op_first) begin
      merged = hold_data;
    end else begin
      merged[31:0]  = add_saturate(read_word[31:0], hold_data[31:0]);
      merged[63:32] = add_saturate(read_word[63:32], hold_data[63:32]);
    end
  end

  // ---------------------------------------------------------------------------
  // Bank requests
  // ---------------------------------------------------------------------------

  // A pair's read and the previous pair's write always fall on different
  // banks, because consecutive pairs are in consecutive banks.
  always_comb begin
    ce_next = '0;
    we_next = '0;
    case (op)
      OP_DRAIN: begin
        if (pair_form && !op_first) begin
          ce_next[bin_b[2:1]] = 1'b1;
        end
        if (merge_valid) begin
          ce_next[hold_bank] = 1'b1;
          we_next[hold_bank] = 1'b1;
        end
      end
      OP_CLEAR: begin
        ce_next = '1;
        we_next = '1;
      end
      OP_FEEDBACK: begin
        ce_next[step[1:0]] = step != 6'd16;
      end
      OP_READ: begin
        ce_next[read_bin[2:1]] = step == 6'd0;
      end
      default: begin
      end
    endcase
  end

  // Address and data matter only where ce_next is set, so they load in every
  // cycle without a hold path.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      case (op)
        OP_DRAIN: begin
          if (merge_valid && hold_bank == 2'(b)) begin
            addr_next[b] = {op_test, hold_row};
          end else begin
            addr_next[b] = {op_test, bin_b[4:3]};
          end
        end
        OP_CLEAR: addr_next[b] = {op_test, step[1:0]};
        OP_READ:  addr_next[b] = {read_test, read_bin[4:3]};
        default:  addr_next[b] = {op_test, step[3:2]};
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_ce <= '0;
      sram_we <= '0;
    end else begin
      sram_ce <= ce_next;
      sram_we <= we_next;
    end
  end

  always_ff @(posedge clk) begin
    sram_addr  <= addr_next;
    sram_wdata <= op == OP_CLEAR ? 64'd0 : merged;
  end

  // ---------------------------------------------------------------------------
  // Read return
  // ---------------------------------------------------------------------------

  // rd_out is valid in the cycle after the access and is registered here,
  // which keeps the macro's clock-to-output delay off the adders.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_return     <= '0;
      read_word_valid <= 1'b0;
    end else begin
      read_return     <= sram_ce & ~sram_we;
      read_word_valid <= |read_return;
    end
  end

  always_comb begin
    returned_word = 64'd0;
    for (int b = 0; b < BANKS; b++) begin
      returned_word = returned_word | (sram_rdata[b] & {64{read_return[b]}});
    end
  end

  jlte_clkgate u_read_gate (
    .clk       (clk),
    .enable    (|read_return),
    .test_mode (test_mode),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word <= returned_word;
  end

  assign read_done = op == OP_READ && read_word_valid;
  assign read_data = read_bin[0] ? read_word[63:32] : read_word[31:0];

  // Feedback stream, in bin order
  always_ff @(posedge clk) begin
    if (op != OP_FEEDBACK) begin
      returns <= 4'd0;
    end else if (read_word_valid) begin
      returns <= returns + 4'd1;
    end
  end

  assign feedback_valid = op == OP_FEEDBACK && read_word_valid;
  assign feedback_pair  = returns;
  assign feedback_word  = read_word;

  // ---------------------------------------------------------------------------
  // Tile totals
  // ---------------------------------------------------------------------------

  // These are AXI registers, which an AXI reset clears and a core reset
  // keeps. The three totals of a tile form a ring that turns once per drain
  // beat 32 to 34, so the adder of a tile always reads the ring's head and
  // needs no select multiplexer. turns tells the AXI read where each total
  // stands. A core reset that cuts a drain short turns the ring on to its
  // home position without adding, so the next drain finds it aligned.
  assign total_update = valid_in && index_in[5];
  assign realign      = !rst_n && turns != 2'd0;

  // An AXI reset alone clears the ring but leaves turns counting, because a
  // drain in progress goes on turning the ring through and after the reset.
  // With both resets asserted no beat can follow, so turns starts at home.
  always_ff @(posedge clk) begin
    if (!rst_n && !axi_rst_n) begin
      turns <= 2'd0;
    end else if (total_update || realign) begin
      turns <= turns == 2'd2 ? 2'd0 : turns + 2'd1;
    end
  end

  jlte_clkgate u_total_gate (
    .clk       (clk),
    .enable    (total_update || realign || !axi_rst_n),
    .test_mode (test_mode),
    .gated_clk (total_clk)
  );

  for (genvar k = 0; k < TILES; k++) begin : g_total
    logic [2:0][31:0] ring;

    always_ff @(posedge total_clk) begin
      if (!axi_rst_n) begin
        ring <= '0;
      end else if (realign) begin
        ring <= {ring[0], ring[2], ring[1]};
      end else begin
        ring[0] <= ring[1];
        ring[1] <= ring[2];
        ring[2] <= op_first ? tile_count[k] : add_saturate(ring[0], tile_count[k]);
      end
    end

    assign totals[k] = ring;
  end

  // Field f stands at ring position (f - turns) mod 3
  always_comb begin
    case ({total_field, turns})
      {2'd0, 2'd1}: total_slot = 2'd2;
      {2'd0, 2'd2}: total_slot = 2'd1;
      {2'd1, 2'd1}: total_slot = 2'd0;
      {2'd1, 2'd2}: total_slot = 2'd2;
      {2'd2, 2'd1}: total_slot = 2'd1;
      {2'd2, 2'd2}: total_slot = 2'd0;
      default:      total_slot = total_field;
    endcase
  end

  always_comb begin
    case (total_slot)
      2'd0:    total_data = totals[total_tile][0];
      2'd1:    total_data = totals[total_tile][1];
      default: total_data = totals[total_tile][2];
    endcase
  end

endmodule
