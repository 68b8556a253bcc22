// -----------------------------------------------------------------------------
// jlte_axi_master.sv  AXI4-Lite master on the core clock phase
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module jlte_axi_master (
  input  logic        clk,
  input  logic        aclk_phase,
  input  logic        arst_n,

  output logic        awvalid,
  input  logic        awready,
  output logic [19:0] awaddr,
  output logic [2:0]  awprot,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,

  output logic        arvalid,
  input  logic        arready,
  output logic [19:0] araddr,
  output logic [2:0]  arprot,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  // ---------------------------------------------------------------------------
  // Settings and state
  // ---------------------------------------------------------------------------
  typedef enum int {IDLE, ADDRESS, RESPONSE} phase_t;

  bit          trace         = 1'b0;
  bit          random_ready  = 1'b1;
  bit          random_skew   = 1'b1;
  int          errors        = 0;
  int          transfers     = 0;

  // callers queue in ticket order, so that a loop of reads cannot starve others
  int          write_tickets = 0;
  int          write_turn    = 0;
  int          read_tickets  = 0;
  int          read_turn     = 0;

  phase_t      write_phase   = IDLE;
  int          write_issued  = 0;
  int          write_done    = 0;
  logic [19:0] write_address = '0;
  logic [31:0] write_data    = '0;
  logic [3:0]  write_strobe  = '0;
  logic [1:0]  write_result  = '0;
  bit          write_aborted = 1'b0;
  bit          aw_taken      = 1'b0;
  bit          w_taken       = 1'b0;
  int          w_delay       = 0;

  phase_t      read_phase    = IDLE;
  int          read_issued   = 0;
  int          read_done     = 0;
  logic [19:0] read_address  = '0;
  logic [31:0] read_data     = '0;
  logic [1:0]  read_result   = '0;
  bit          read_aborted  = 1'b0;

  logic        hold_b        = 1'b0;
  logic [1:0]  hold_bresp    = '0;
  logic        hold_r        = 1'b0;
  logic [33:0] hold_rword    = '0;
  int          reset_cycles  = 0;

  initial begin
    if ($test$plusargs("axi_trace"))
      trace = 1'b1;
    awvalid = 1'b0;
    awaddr  = '0;
    awprot  = '0;
    wvalid  = 1'b0;
    wdata   = '0;
    wstrb   = '0;
    bready  = 1'b0;
    arvalid = 1'b0;
    araddr  = '0;
    arprot  = '0;
    rready  = 1'b0;
  end

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0t axi: %s", $time, message);
  endfunction

  // ---------------------------------------------------------------------------
  // Transfers
  // ---------------------------------------------------------------------------
  task automatic write(input logic [19:0] address, input logic [31:0] data,
                       input logic [3:0] strobe, output logic [1:0] result);
    int ticket;
    int turn = write_tickets++;
    while (write_turn != turn || write_issued != write_done)
      @(posedge clk);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_aborted = 1'b0;
    write_issued++;
    ticket = write_issued;
    while (write_done != ticket)
      @(posedge clk);
    result = write_aborted ? 2'b11 : write_result;
    write_turn++;
  endtask

  task automatic read(input logic [19:0] address, output logic [31:0] data,
                      output logic [1:0] result);
    int ticket;
    int turn = read_tickets++;
    while (read_turn != turn || read_issued != read_done)
      @(posedge clk);
    read_address = address;
    read_aborted = 1'b0;
    read_issued++;
    ticket = read_issued;
    while (read_done != ticket)
      @(posedge clk);
    data = read_data;
    result = read_aborted ? 2'b11 : read_result;
    read_turn++;
  endtask

  // outputs change on the falling edge, so that the design's divided clock,
  // which rises a few deltas after clk, never samples a same-edge update
  logic        awvalid_next  = 1'b0;
  logic [19:0] awaddr_next   = '0;
  logic [2:0]  awprot_next   = '0;
  logic        wvalid_next   = 1'b0;
  logic [31:0] wdata_next    = '0;
  logic [3:0]  wstrb_next    = '0;
  logic        bready_next   = 1'b0;
  logic        arvalid_next  = 1'b0;
  logic [19:0] araddr_next   = '0;
  logic [2:0]  arprot_next   = '0;
  logic        rready_next   = 1'b0;

  always @(negedge clk) begin
    awvalid = awvalid_next;
    awaddr  = awaddr_next;
    awprot  = awprot_next;
    wvalid  = wvalid_next;
    wdata   = wdata_next;
    wstrb   = wstrb_next;
    bready  = bready_next;
    arvalid = arvalid_next;
    araddr  = araddr_next;
    arprot  = arprot_next;
    rready  = rready_next;
  end

  // ---------------------------------------------------------------------------
  // Channel process, one step per aclk rising edge
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    reset_cycles = arst_n ? 0 : reset_cycles + 1;

    // slave outputs in reset
    if (reset_cycles > 4 && (awready || wready || arready || bvalid || rvalid))
      fail("slave handshake signals active while the AXI reset is asserted");

    if (!arst_n) begin
      awvalid_next = 1'b0;
      wvalid_next = 1'b0;
      bready_next = 1'b0;
      arvalid_next = 1'b0;
      rready_next = 1'b0;
      hold_b = 1'b0;
      hold_r = 1'b0;
      if (write_phase != IDLE || write_issued != write_done) begin
        write_aborted = 1'b1;
        write_phase = IDLE;
        write_done = write_issued;
      end
      if (read_phase != IDLE || read_issued != read_done) begin
        read_aborted = 1'b1;
        read_phase = IDLE;
        read_done = read_issued;
      end
    end else if (aclk_phase) begin
      if (trace)
        $display("axi %0t aw %b%b w %b%b b %b%b %b ar %b%b r %b%b %b %08x", $time, awvalid, awready,
                 wvalid, wready, bvalid, bready, bresp, arvalid, arready, rvalid, rready, rresp, rdata);
      // response stability
      if (hold_b && (!bvalid || bresp != hold_bresp))
        fail("write response changed before bready");
      if (hold_r && (!rvalid || {rresp, rdata} != hold_rword))
        fail("read response changed before rready");
      hold_b = bvalid && !bready;
      hold_bresp = bresp;
      hold_r = rvalid && !rready;
      hold_rword = {rresp, rdata};

      // write address, data and response
      if (bvalid && write_phase != RESPONSE)
        fail("write response without a pending write");
      case (write_phase)
        IDLE: begin
          if (write_issued != write_done) begin
            awaddr_next = write_address;
            awprot_next = 3'($urandom);
            wdata_next = write_data;
            wstrb_next = write_strobe;
            w_delay = random_skew ? $urandom_range(2) : 0;
            awvalid_next = 1'b1;
            wvalid_next = (w_delay == 0);
            aw_taken = 1'b0;
            w_taken = 1'b0;
            write_phase = ADDRESS;
          end
        end
        ADDRESS: begin
          if (awvalid && awready) begin
            awvalid_next = 1'b0;
            aw_taken = 1'b1;
          end
          if (wvalid && wready) begin
            wvalid_next = 1'b0;
            w_taken = 1'b1;
          end else if (!wvalid && !w_taken) begin
            w_delay--;
            if (w_delay <= 0)
              wvalid_next = 1'b1;
          end
          if (aw_taken && w_taken) begin
            write_phase = RESPONSE;
            bready_next = random_ready ? 1'($urandom_range(1)) : 1'b1;
          end
        end
        RESPONSE: begin
          if (bvalid && bready) begin
            write_result = bresp;
            bready_next = 1'b0;
            write_phase = IDLE;
            transfers++;
            write_done = write_issued;
          end else begin
            bready_next = random_ready ? 1'($urandom_range(1)) : 1'b1;
          end
        end
      endcase

      // read address and data
      if (rvalid && read_phase != RESPONSE)
        fail("read data without a pending read");
      case (read_phase)
        IDLE: begin
          if (read_issued != read_done) begin
            araddr_next = read_address;
            arprot_next = 3'($urandom);
            arvalid_next = 1'b1;
            read_phase = ADDRESS;
          end
        end
        ADDRESS: begin
          if (arvalid && arready) begin
            arvalid_next = 1'b0;
            read_phase = RESPONSE;
            rready_next = random_ready ? 1'($urandom_range(1)) : 1'b1;
          end
        end
        RESPONSE: begin
          if (rvalid && rready) begin
            read_data = rdata;
            read_result = rresp;
            rready_next = 1'b0;
            read_phase = IDLE;
            transfers++;
            read_done = read_issued;
          end else begin
            rready_next = random_ready ? 1'($urandom_range(1)) : 1'b1;
          end
        end
        default: ;
      endcase
    end
  end

endmodule
