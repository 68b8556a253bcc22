// -----------------------------------------------------------------------------
// jlte_run_control.sv  Run start and stop, run end and drain scheduling
// -----------------------------------------------------------------------------

module jlte_run_control
  import jlte_pkg::*;
  import jlte_top_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             aclk_phase,

  // AXI-clock commands and registers
  input  logic             axi_ready,
  input  logic             start_pending,
  input  logic [5:0]       start_test,
  input  logic [11:0]      start_run_number,
  input  logic [1:0]       generation,
  input  logic             stop_request,
  input  logic             clear_pending,
  input  logic [15:0]      drain_interval,
  input  logic             feedback_enable,

  // Tiles and shared resources
  input  logic [TILES-1:0] tile_busy,
  input  logic             histogram_idle,
  input  logic             mbist_busy,

  // Run word to the broadcast
  output logic             run_valid,
  output logic [31:0]      run_data,

  // Drain requests to the histogram
  output logic             drain_req,
  output logic             drain_first,
  output logic             drain_feedback,
  output logic [5:0]       drain_test,
  input  logic             drain_grant,
  input  logic             drain_done,

  // Status
  output logic             running,
  output logic             run_active,
  output logic             start_issued,
  output logic             run_finished
);

  typedef enum logic [1:0] {
    RUN_IDLE,
    RUN_ACTIVE,
    RUN_FINAL
  } run_state_t;

  run_state_t  state;
  logic [9:0]  quiet_count;
  logic        quiet_done;
  logic [2:0]  holdoff;
  logic        holdoff_done;
  logic [15:0] drain_timer;
  logic        drain_in_flight;
  logic        in_flight_final;
  logic        drain_final;
  logic [11:0] run_number;
  logic [1:0]  run_generation;
  logic [1:0]  start_pulse;
  logic [1:0]  finish_pulse;
  logic        start_now;
  logic        stop_now;
  logic        run_end;
  logic        final_done;
  logic        periodic_due;

  // ---------------------------------------------------------------------------
  // Quiet time after the core reset
  // ---------------------------------------------------------------------------

  // Responses from before the reset may arrive up to the fabric's 1,024-cycle
  // limit, so no run starts before that time has passed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_count <= 10'd0;
      quiet_done  <= 1'b0;
    end else if (!quiet_done) begin
      quiet_count <= quiet_count + 10'd1;
      quiet_done  <= quiet_count == 10'(QUIET_CYCLES - 1);
    end
  end

  // ---------------------------------------------------------------------------
  // Start and stop
  // ---------------------------------------------------------------------------

  assign start_now = state == RUN_IDLE
                  && start_pending
                  && !clear_pending
                  && quiet_done
                  && axi_ready
                  && tile_busy == '0
                  && histogram_idle
                  && !mbist_busy;

  // The stop request is one aclk cycle long and is taken in the second of
  // its two clk cycles only.
  assign stop_now = state == RUN_ACTIVE && stop_request && aclk_phase;

  assign run_valid = start_now || stop_now;

  always_comb begin
    run_data = 32'd0;
    if (start_now) begin
      run_data[27:16] = start_run_number;
      run_data[3:2]   = generation + 2'd1;
      run_data[1:0]   = RUN_START;
    end else begin
      run_data[27:16] = run_number;
      run_data[3:2]   = run_generation;
      run_data[1:0]   = RUN_STOP;
    end
  end

  always_ff @(posedge clk) begin
    if (start_now) begin
      run_number     <= start_run_number;
      run_generation <= generation + 2'd1;
      drain_test     <= start_test;
    end
  end

  // ---------------------------------------------------------------------------
  // Run state
  // ---------------------------------------------------------------------------

  // Tile status reaches this unit some cycles after the start word, so the
  // end of a run is not looked for in the first cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holdoff      <= 3'd0;
      holdoff_done <= 1'b0;
    end else if (start_now) begin
      holdoff      <= 3'd0;
      holdoff_done <= 1'b0;
    end else if (!holdoff_done) begin
      holdoff      <= holdoff + 3'd1;
      holdoff_done <= holdoff == 3'(RUN_HOLDOFF - 2);
    end
  end

  assign run_end    = state == RUN_ACTIVE && holdoff_done && tile_busy == '0;
  assign final_done = state == RUN_FINAL && drain_done && in_flight_final;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= RUN_IDLE;
    end else begin
      case (state)
        RUN_IDLE: begin
          if (start_now) begin
            state <= RUN_ACTIVE;
          end
        end
        RUN_ACTIVE: begin
          if (run_end) begin
            state <= RUN_FINAL;
          end
        end
        default: begin
          if (final_done) begin
            state <= RUN_IDLE;
          end
        end
      endcase
    end
  end

  assign running    = state == RUN_ACTIVE;
  assign run_active = state != RUN_IDLE;

  // Pulses to the AXI clock last two clk cycles, so that exactly one aclk
  // edge sees each of them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_pulse  <= 2'b00;
      finish_pulse <= 2'b00;
    end else begin
      start_pulse  <= {start_pulse[0], start_now};
      finish_pulse <= {finish_pulse[0], final_done};
    end
  end

  assign start_issued = |start_pulse;
  assign run_finished = |finish_pulse;

  // ---------------------------------------------------------------------------
  // Drain scheduling
  // ---------------------------------------------------------------------------

  // The timer restarts when a periodic drain ends, after its feedback read,
  // so the histogram is free for DRAIN_INTERVAL cycles between drains.
  assign periodic_due = drain_interval != 16'd0 && drain_timer <= 16'd1;

  always_ff @(posedge clk) begin
    if (start_now) begin
      drain_timer <= drain_interval;
    end else if (drain_done && !in_flight_final) begin
      drain_timer <= drain_interval;
    end else if (state == RUN_ACTIVE && !drain_req && !drain_in_flight && drain_timer != 16'd0) begin
      drain_timer <= drain_timer - 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_req      <= 1'b0;
      drain_final    <= 1'b0;
      drain_feedback <= 1'b0;
    end else if (drain_grant) begin
      drain_req <= 1'b0;
    end else if (state == RUN_ACTIVE && !drain_req && !drain_in_flight && periodic_due) begin
      drain_req      <= 1'b1;
      drain_final    <= 1'b0;
      drain_feedback <= feedback_enable;
    end else if (state == RUN_FINAL && !drain_in_flight) begin
      drain_req      <= 1'b1;
      drain_final    <= 1'b1;
      drain_feedback <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_in_flight <= 1'b0;
      in_flight_final <= 1'b0;
    end else if (drain_grant) begin
      drain_in_flight <= 1'b1;
      in_flight_final <= drain_final;
    end else if (drain_done) begin
      drain_in_flight <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_first <= 1'b0;
    end else if (start_now) begin
      drain_first <= 1'b1;
    end else if (drain_grant) begin
      drain_first <= 1'b0;
    end
  end

endmodule
