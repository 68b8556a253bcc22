// -----------------------------------------------------------------------------
// jlte_regs.sv  AXI register file and run command flags
// -----------------------------------------------------------------------------

module jlte_regs
  import jlte_pkg::*;
  import jlte_top_pkg::*;
(
  input  logic             aclk,
  input  logic             rst_n,
  input  logic             test_mode,

  // Register access from the slave
  input  logic             access_req,
  input  logic             access_write,
  input  logic             access_strobe,
  input  logic [17:0]      access_addr,
  input  logic [31:0]      access_wdata,
  output logic             access_ack,
  output logic             access_error,
  output logic [31:0]      access_rdata,

  // Command handshake to the core clock
  output logic             command_req,
  output logic             command_write,
  output logic [15:0]      command_addr,
  output logic [31:0]      command_data,
  input  logic             command_ack,
  input  logic [31:0]      command_rdata,

  // Run commands
  output logic             start_pending,
  output logic [5:0]       start_test,
  output logic [11:0]      start_run_number,
  output logic [1:0]       generation,
  output logic             stop_request,
  output logic             clear_pending,
  output logic [5:0]       clear_test,

  // Two-cycle pulses and levels from the core clock
  input  logic             core_rst_n,
  input  logic             start_issued,
  input  logic             run_finished,
  input  logic             clear_started,
  input  logic             clear_finished,

  // Drain and feedback settings
  output logic [15:0]      drain_interval,
  output logic             feedback_enable,
  output logic [31:0]      feedback_mask,
  input  logic [4:0]       bias_bin,
  output logic [15:0]      bias_value,

  // Read-only sources in the core clock
  input  logic [TILES-1:0] tile_busy,
  input  logic [TILES-1:0] tile_forbidden,
  input  logic             running,
  input  logic             drain_active,
  input  logic             mbist_active,
  input  logic [4:0]       last_bin,
  input  logic             last_valid,
  output logic [2:0]       total_tile,
  output logic [1:0]       total_field,
  input  logic [31:0]      total_data
);

  logic [5:0]        test;
  logic [11:0]       run_number;
  logic [31:0][15:0] fb_bias;
  logic [31:0]       bias_clk;
  logic              run_live;
  logic              clear_taken;
  logic              done;
  logic              aborted;

  logic              in_low;
  logic              in_bias;
  logic              in_tile;
  logic              in_hist;
  logic              in_config;
  logic              config_ok;
  logic              readable;
  logic              writable;
  logic              core_access;
  logic              access_error_next;
  logic [31:0]       read_value;
  logic [31:0]       status;
  logic              new_access;
  logic              local_write;
  logic              control_write;

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------

  assign in_low    = access_addr[17:5] == 13'd0;
  assign in_bias   = access_addr[17:5] == WINDOW_FB_BIAS;
  assign in_tile   = access_addr[17:5] == WINDOW_TILE;
  assign in_hist   = access_addr[17:11] == WINDOW_HISTOGRAM;
  assign in_config = access_addr[17:16] == WINDOW_CONFIG;

  // The RUN word belongs to run control and cannot be written as CONFIG
  assign config_ok = access_addr[15:12] <= 4'd8 && access_addr[11:0] != CFG_RUN;

  assign total_tile  = access_addr[4:2];
  assign total_field = access_addr[1:0];

  assign status = {7'd0,
                   mbist_active,
                   tile_forbidden,
                   generation,
                   aborted,
                   done,
                   clear_pending || clear_taken,
                   drain_active,
                   start_pending,
                   running,
                   tile_busy};

  always_comb begin
    readable    = 1'b0;
    writable    = 1'b0;
    core_access = 1'b0;
    read_value  = 32'd0;
    if (in_low) begin
      case (access_addr)
        REG_ID: begin
          readable   = 1'b1;
          read_value = ID_VALUE;
        end
        REG_CONTROL: begin
          writable = 1'b1;
        end
        REG_STATUS: begin
          readable   = 1'b1;
          read_value = status;
        end
        REG_TEST: begin
          readable   = 1'b1;
          writable   = 1'b1;
          read_value = {26'd0, test};
        end
        REG_RUN_NUMBER: begin
          readable   = 1'b1;
          writable   = 1'b1;
          read_value = {20'd0, run_number};
        end
        REG_DRAIN_INTERVAL: begin
          readable   = 1'b1;
          writable   = 1'b1;
          read_value = {16'd0, drain_interval};
        end
        REG_FB_CONTROL: begin
          readable   = 1'b1;
          writable   = 1'b1;
          read_value = {31'd0, feedback_enable};
        end
        REG_FB_MASK: begin
          readable   = 1'b1;
          writable   = 1'b1;
          read_value = feedback_mask;
        end
        REG_FB_LAST: begin
          readable   = 1'b1;
          read_value = {23'd0, last_valid, 3'd0, last_bin};
        end
        default: begin
        end
      endcase
    end else if (in_bias) begin
      readable   = 1'b1;
      writable   = 1'b1;
      read_value = {16'd0, fb_bias[access_addr[4:0]]};
    end else if (in_tile) begin
      readable   = total_field != 2'd3;
      read_value = total_data;
    end else if (in_hist) begin
      readable    = 1'b1;
      core_access = !access_write;
    end else if (in_config) begin
      writable    = config_ok;
      core_access = access_write && config_ok && access_strobe;
    end
  end

  assign access_error_next = access_write ? !writable : !readable;

  // ---------------------------------------------------------------------------
  // Access sequencing
  // ---------------------------------------------------------------------------

  assign new_access    = access_req && !access_ack && !command_req;
  assign local_write   = new_access && !core_access && access_write && access_strobe && !access_error_next;
  assign control_write = local_write && in_low && access_addr == REG_CONTROL;

  // A HIST read or CONFIG write is handed to the core clock and answered
  // when the core acknowledges it, which waits out a core reset.
  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      access_ack  <= 1'b0;
      command_req <= 1'b0;
    end else begin
      access_ack <= 1'b0;
      if (command_req && command_ack) begin
        command_req <= 1'b0;
        access_ack  <= 1'b1;
      end else if (new_access && core_access) begin
        command_req <= !command_ack;
      end else if (new_access) begin
        access_ack <= 1'b1;
      end
    end
  end

  always_ff @(posedge aclk) begin
    if (command_req && command_ack) begin
      access_error <= 1'b0;
      access_rdata <= command_rdata;
    end else if (new_access && !core_access) begin
      access_error <= access_error_next;
      access_rdata <= read_value;
    end
  end

  assign command_write = access_write;
  assign command_addr  = access_addr[15:0];
  assign command_data  = access_wdata;

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      test            <= 6'd0;
      run_number      <= 12'd0;
      drain_interval  <= 16'd0;
      feedback_enable <= 1'b0;
      feedback_mask   <= 32'd0;
    end else if (local_write && in_low) begin
      case (access_addr)
        REG_TEST:           test            <= access_wdata[5:0];
        REG_RUN_NUMBER:     run_number      <= access_wdata[11:0];
        REG_DRAIN_INTERVAL: drain_interval  <= access_wdata[15:0];
        REG_FB_CONTROL:     feedback_enable <= access_wdata[0];
        REG_FB_MASK:        feedback_mask   <= access_wdata;
        default: begin
        end
      endcase
    end
  end

  // FB_BIAS words are written rarely, so each has its own clock gate
  for (genvar b = 0; b < 32; b++) begin : g_bias
    logic [15:0] word;

    jlte_clkgate u_bias_gate (
      .clk       (aclk),
      .enable    (!rst_n || (local_write && in_bias && access_addr[4:0] == 5'(b))),
      .test_mode (test_mode),
      .gated_clk (bias_clk[b])
    );

    always_ff @(posedge bias_clk[b]) begin
      if (!rst_n) begin
        word <= 16'd0;
      end else begin
        word <= access_wdata[15:0];
      end
    end

    assign fb_bias[b] = word;
  end

  assign bias_value = fb_bias[bias_bin];

  // ---------------------------------------------------------------------------
  // Run command flags
  // ---------------------------------------------------------------------------

  // A START or CLEAR is recorded with the TEST and RUN_NUMBER of its write.
  // A second one while the first is pending has no further effect.
  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
    end else if (start_issued) begin
      start_pending <= 1'b0;
    end else if (control_write && access_wdata[CONTROL_START]) begin
      start_pending <= 1'b1;
    end
  end

  always_ff @(posedge aclk) begin
    if (control_write && access_wdata[CONTROL_START] && !start_pending) begin
      start_test       <= test;
      start_run_number <= run_number;
    end
  end

  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      stop_request <= 1'b0;
    end else begin
      stop_request <= control_write && access_wdata[CONTROL_STOP];
    end
  end

  // A CLEAR taken by the core but cut short by a core reset is queued again
  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      clear_pending <= 1'b0;
    end else if (clear_started) begin
      clear_pending <= 1'b0;
    end else if (control_write && access_wdata[CONTROL_CLEAR]) begin
      clear_pending <= 1'b1;
    end else if (!core_rst_n && clear_taken) begin
      clear_pending <= 1'b1;
    end
  end

  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      clear_taken <= 1'b0;
    end else if (clear_started) begin
      clear_taken <= 1'b1;
    end else if (clear_finished || !core_rst_n) begin
      clear_taken <= 1'b0;
    end
  end

  always_ff @(posedge aclk) begin
    if (control_write && access_wdata[CONTROL_CLEAR] && !clear_pending) begin
      clear_test <= test;
    end
  end

  // ---------------------------------------------------------------------------
  // Run record
  // ---------------------------------------------------------------------------

  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      generation <= 2'd0;
      run_live   <= 1'b0;
      done       <= 1'b0;
      aborted    <= 1'b0;
    end else if (start_issued) begin
      generation <= generation + 2'd1;
      run_live   <= 1'b1;
      done       <= 1'b0;
      aborted    <= 1'b0;
    end else if (run_finished) begin
      run_live <= 1'b0;
      done     <= 1'b1;
    end else if (!core_rst_n && run_live) begin
      run_live <= 1'b0;
      aborted  <= 1'b1;
    end
  end

endmodule
