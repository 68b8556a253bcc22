// -----------------------------------------------------------------------------
// jlte_mbist.sv  March C- controller for the four histogram SRAMs
// -----------------------------------------------------------------------------

module jlte_mbist
  import jlte_top_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Update register bit 0, in the tck domain
  input  logic                   run_request,

  // Histogram arbitration
  output logic                   pending,
  input  logic                   grant,

  // Result
  output logic                   active,
  output logic                   done,
  output logic [BANKS-1:0]       fail,

  // SRAM port, shared by the four banks
  output logic                   sram_select,
  output logic                   sram_ce,
  output logic                   sram_we,
  output logic [7:0]             sram_addr,
  output logic                   sram_wbit,
  input  logic [BANKS-1:0][63:0] sram_rdata
);

  typedef enum logic [1:0] {
    MBIST_IDLE,
    MBIST_MARCH,
    MBIST_FLUSH
  } mbist_state_t;

  mbist_state_t     state;
  logic             request_sync;
  logic             request_seen;
  logic             request_rise;
  logic [2:0]       element;
  logic [7:0]       address;
  logic             second;
  logic [1:0]       flush_count;
  logic             check;
  logic             expect_ones;
  logic             expect_read;
  logic             two_ops;
  logic             descending;
  logic             is_write;
  logic             last_address;
  logic [BANKS-1:0] mismatch;
  logic [BANKS-1:0] errors;
  logic [BANKS-1:0] errors_final;
  logic             last_check;
  logic             finish;

  // ---------------------------------------------------------------------------
  // Request from the TAP
  // ---------------------------------------------------------------------------

  jlte_sync2 #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .d   (run_request),
    .q   (request_sync)
  );

  // The edge detector follows the request during reset as well, so a bit
  // held at 1 across a reset does not start MBIST again.
  always_ff @(posedge clk) begin
    request_seen <= request_sync;
  end

  assign request_rise = request_sync && !request_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (request_rise) begin
      pending <= 1'b1;
    end else if (grant) begin
      pending <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // March C-: w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, r0
  // ---------------------------------------------------------------------------

  assign two_ops      = element != 3'd0 && element != 3'd5;
  assign descending   = element == 3'd3 || element == 3'd4;
  assign is_write     = element == 3'd0 || (two_ops && second);
  assign last_address = descending ? address == 8'd0 : address == 8'd255;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= MBIST_IDLE;
    end else begin
      case (state)
        MBIST_IDLE: begin
          if (grant) begin
            state <= MBIST_MARCH;
          end
        end
        MBIST_MARCH: begin
          if (element == 3'd5 && last_address) begin
            state <= MBIST_FLUSH;
          end
        end
        default: begin
          if (flush_count == 2'd2) begin
            state <= MBIST_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == MBIST_IDLE) begin
      element <= 3'd0;
      address <= 8'd0;
      second  <= 1'b0;
    end else if (state == MBIST_MARCH) begin
      if (two_ops && !second) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        if (last_address) begin
          element <= element + 3'd1;
          address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
        end else if (descending) begin
          address <= address - 8'd1;
        end else begin
          address <= address + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state != MBIST_FLUSH) begin
      flush_count <= 2'd0;
    end else begin
      flush_count <= flush_count + 2'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // SRAM requests
  // ---------------------------------------------------------------------------

  // Writes of elements 1 and 3 put all ones, reads of elements 2 and 4
  // expect all ones.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_ce <= 1'b0;
    end else begin
      sram_ce <= state == MBIST_MARCH;
    end
  end

  always_ff @(posedge clk) begin
    sram_we     <= is_write;
    sram_addr   <= address;
    sram_wbit   <= element[0];
    expect_ones <= !element[0];
  end

  assign sram_select = active;

  // ---------------------------------------------------------------------------
  // Compare
  // ---------------------------------------------------------------------------

  // Read data comes back in the cycle after the access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check <= 1'b0;
    end else begin
      check <= sram_ce && !sram_we;
    end
  end

  always_ff @(posedge clk) begin
    expect_read <= expect_ones;
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      mismatch[b] = |(sram_rdata[b] ^ {64{expect_read}});
    end
  end

  // ---------------------------------------------------------------------------
  // Result
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n || grant) begin
      errors <= '0;
    end else if (check) begin
      errors <= errors | mismatch;
    end
  end

  // The last read is checked in the second flush cycle
  assign last_check   = state == MBIST_FLUSH && flush_count == 2'd1;
  assign finish       = state == MBIST_FLUSH && flush_count == 2'd2;
  assign errors_final = check ? errors | mismatch : errors;

  // The fail flags change only here, one cycle before done rises, and have
  // no reset. A request or reset that cleared them could change them while
  // the TAP register still reads the old done.
  always_ff @(posedge clk) begin
    if (last_check) begin
      fail <= errors_final;
    end
  end

  // Running and done never change in the same cycle, so that the TAP
  // register never reads them half old and half new. Done rises one cycle
  // before running falls, and a grant sets running one cycle before done
  // falls.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (grant) begin
      active <= 1'b1;
    end else if (state == MBIST_IDLE) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else if (finish) begin
      done <= 1'b1;
    end else if (state == MBIST_MARCH || (request_rise && !active)) begin
      done <= 1'b0;
    end
  end

endmodule
