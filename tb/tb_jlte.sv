// -----------------------------------------------------------------------------
// tb_jlte.sv  Self-checking testbench of jlte_top
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_jlte;

  // ===========================================================================
  // Register map
  // ===========================================================================
  localparam logic [19:0] REG_ID             = 20'h00000;
  localparam logic [19:0] REG_CONTROL        = 20'h00004;
  localparam logic [19:0] REG_STATUS         = 20'h00008;
  localparam logic [19:0] REG_TEST           = 20'h0000C;
  localparam logic [19:0] REG_RUN_NUMBER     = 20'h00010;
  localparam logic [19:0] REG_DRAIN_INTERVAL = 20'h00014;
  localparam logic [19:0] REG_FB_CONTROL     = 20'h00018;
  localparam logic [19:0] REG_FB_MASK        = 20'h0001C;
  localparam logic [19:0] REG_FB_LAST        = 20'h00020;
  localparam logic [19:0] REG_FB_BIAS        = 20'h00080;
  localparam logic [19:0] REG_TILE_ITER      = 20'h00100;
  localparam logic [19:0] REG_TILE_DROP      = 20'h00104;
  localparam logic [19:0] REG_TILE_SLIP      = 20'h00108;
  localparam logic [19:0] REG_HIST           = 20'h08000;
  localparam logic [19:0] REG_CONFIG         = 20'h40000;

  localparam logic [31:0] ID_VALUE  = 32'h4A4C5445;
  localparam logic [31:0] CMD_START = 32'h1;
  localparam logic [31:0] CMD_STOP  = 32'h2;
  localparam logic [31:0] CMD_CLEAR = 32'h4;

  localparam int CFG_LENGTH  = 12'h040;
  localparam int CFG_SEED    = 12'h044;
  localparam int CFG_BIAS    = 12'h048;
  localparam int CFG_BASE_LO = 12'h049;
  localparam int CFG_BASE_HI = 12'h04A;
  localparam int CFG_ITER    = 12'h04B;
  localparam int CFG_CAM     = 12'h100;
  localparam int ALL_TILES   = 8;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [1:0] LOAD  = 2'd0;
  localparam logic [1:0] STORE = 2'd1;
  localparam logic [1:0] FENCE = 2'd2;

  localparam int STATUS_RUNNING  = 8;
  localparam int STATUS_PENDING  = 9;
  localparam int STATUS_DRAIN    = 10;
  localparam int STATUS_CLEAR    = 11;
  localparam int STATUS_DONE     = 12;
  localparam int STATUS_ABORTED  = 13;
  localparam int STATUS_MBIST    = 24;

  // core reset lengths and settling, in clk cycles
  localparam int RESET_CYCLES   = 16;
  localparam int RESET_SETTLE   = 8;
  localparam int READY_SETTLE   = 10;
  localparam int QUIET_CYCLES   = 1024;

  // ===========================================================================
  // Clocks, resets and the design
  // ===========================================================================
  real         period_ns = 0.943;
  logic        clk       = 1'b0;
  logic        rst_n     = 1'b1;
  logic        arst_n    = 1'b1;
  logic        trst_n    = 1'b1;
  logic        scan_en   = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in   = 8'h0;
  wire  [7:0]  scan_out;
  wire         aclk_phase;
  wire         tck;

  wire  [7:0]    fab_req_valid;
  wire  [7:0]    fab_req_ready;
  wire  [1023:0] fab_req_data;
  wire  [7:0]    fab_rsp_valid;
  wire  [7:0]    fab_rsp_ready;
  wire  [575:0]  fab_rsp_data;

  wire         axi_awvalid, axi_awready, axi_wvalid, axi_wready, axi_bvalid, axi_bready;
  wire         axi_arvalid, axi_arready, axi_rvalid, axi_rready;
  wire  [19:0] axi_awaddr, axi_araddr;
  wire  [2:0]  axi_awprot, axi_arprot;
  wire  [31:0] axi_wdata, axi_rdata;
  wire  [3:0]  axi_wstrb;
  wire  [1:0]  axi_bresp, axi_rresp;

  wire         tap_sel, tap_capture, tap_shift, tap_update, tap_tdi, tap_tdo;

  // The resets fall just after time 0, so that an asynchronous clear sees
  // its edge, and before the first clock edge.
  initial begin
    #0.1ns;
    {rst_n, arst_n, trst_n} = 3'b000;
  end

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) ;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  jlte_top dut (
    .clk           (clk),
    .tck           (tck),
    .rst_n         (rst_n),
    .arst_n        (arst_n),
    .trst_n        (trst_n),
    .aclk_phase    (aclk_phase),
    .fab_req_valid (fab_req_valid),
    .fab_req_ready (fab_req_ready),
    .fab_req_data  (fab_req_data),
    .fab_rsp_valid (fab_rsp_valid),
    .fab_rsp_ready (fab_rsp_ready),
    .fab_rsp_data  (fab_rsp_data),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_awprot    (axi_awprot),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_arprot    (axi_arprot),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .tap_sel       (tap_sel),
    .tap_capture   (tap_capture),
    .tap_shift     (tap_shift),
    .tap_update    (tap_update),
    .tap_tdi       (tap_tdi),
    .tap_tdo       (tap_tdo),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  jlte_fabric_model u_fabric (
    .clk        (clk),
    .core_rst_n (rst_n),
    .req_valid  (fab_req_valid),
    .req_ready  (fab_req_ready),
    .req_data   (fab_req_data),
    .rsp_valid  (fab_rsp_valid),
    .rsp_ready  (fab_rsp_ready),
    .rsp_data   (fab_rsp_data)
  );

  jlte_axi_master u_axi (
    .clk        (clk),
    .aclk_phase (aclk_phase),
    .arst_n     (arst_n),
    .awvalid    (axi_awvalid),
    .awready    (axi_awready),
    .awaddr     (axi_awaddr),
    .awprot     (axi_awprot),
    .wvalid     (axi_wvalid),
    .wready     (axi_wready),
    .wdata      (axi_wdata),
    .wstrb      (axi_wstrb),
    .bvalid     (axi_bvalid),
    .bready     (axi_bready),
    .bresp      (axi_bresp),
    .arvalid    (axi_arvalid),
    .arready    (axi_arready),
    .araddr     (axi_araddr),
    .arprot     (axi_arprot),
    .rvalid     (axi_rvalid),
    .rready     (axi_rready),
    .rdata      (axi_rdata),
    .rresp      (axi_rresp)
  );

  jlte_tap_driver u_tap (
    .tck         (tck),
    .tap_sel     (tap_sel),
    .tap_capture (tap_capture),
    .tap_shift   (tap_shift),
    .tap_update  (tap_update),
    .tap_tdi     (tap_tdi),
    .tap_tdo     (tap_tdo)
  );

  jlte_scoreboard u_score ();

  // ===========================================================================
  // Bench state
  // ===========================================================================
  string       test_name     = "classify";
  int          seed          = 1;
  longint      cycle         = 0;
  longint      max_cycles    = 400000;
  int          errors        = 0;
  logic [1:0]  generation    = 2'd0;
  longint      core_release  = 0;
  int          drop_base     [0:7];

  // program image, identical in every tile
  logic [1:0]  prog_kind  [0:3][0:15];
  logic [2:0]  prog_slot  [0:3][0:15];
  logic [2:0]  prog_byte  [0:3][0:15];
  logic [7:0]  prog_value [0:3][0:15];
  logic [5:0]  prog_mask  [0:3][0:15];
  int          prog_length[0:3];
  logic [3:0]  prog_bias  [0:3];
  logic [15:0] prog_seed  [0:3];

  // case file image
  logic [31:0] case_words [0:4095];

  initial begin
    for (int k = 0; k < 8; k++)
      drop_base[k] = 0;
    for (int i = 0; i < 4096; i++)
      case_words[i] = 32'hDEAD_BEEF;
    program_clear();
  end

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE  %0t: %s", $time, message);
  endfunction

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // ===========================================================================
  // Port monitors
  // ===========================================================================
  int     core_low      = 0;
  int     core_high     = 0;
  int     core_low_last = 0;
  int     both_free     = 0;
  int     both_low      = 0;
  logic   last_phase    = 1'b0;

  always @(posedge clk) begin
    cycle++;
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: run %s passed %0d cycles", test_name, max_cycles));
      finish();
    end

    if (rst_n) begin
      if (core_high == 0)
        core_low_last = core_low;
      core_high++;
      core_low = 0;
    end else begin
      core_low++;
      core_high = 0;
    end

    // no fabric transfer while a channel is in reset
    if (core_low >= RESET_SETTLE) begin
      assert (fab_rsp_ready == 8'h00)
        else fail($sformatf("fab_rsp_ready %02x in core reset", fab_rsp_ready));
      assert (fab_req_valid == 8'h00)
        else fail($sformatf("fab_req_valid %02x in core reset", fab_req_valid));
    end
    if (core_high >= 1 && core_high <= 2 && core_low_last >= RESET_SETTLE)
      assert (fab_rsp_ready == 8'h00)
        else fail($sformatf("fab_rsp_ready %02x in the cycle after rst_n rose", fab_rsp_ready));

    // responses accepted in every cycle out of reset
    if (core_high >= READY_SETTLE && !test_mode)
      assert (fab_rsp_ready == 8'hFF)
        else fail($sformatf("fab_rsp_ready %02x out of reset", fab_rsp_ready));

    // aclk runs unless both core and AXI resets are asserted
    both_free = (!rst_n && !arst_n) ? 0 : both_free + 1;
    both_low = (!rst_n && !arst_n) ? both_low + 1 : 0;
    if (both_low > RESET_SETTLE)
      assert (aclk_phase == 1'b0)
        else fail("aclk_phase 1 while rst_n and arst_n are both asserted");
    if (both_free > RESET_SETTLE)
      assert (aclk_phase != last_phase)
        else fail("aclk_phase did not alternate");
    last_phase = aclk_phase;
  end

  // ===========================================================================
  // Register access
  // ===========================================================================
  task automatic axi_write(logic [19:0] address, logic [31:0] data,
                           logic [1:0] expected = OKAY, logic [3:0] strobe = 4'hF);
    logic [1:0] result;
    u_axi.write(address, data, strobe, result);
    if (result !== expected)
      fail($sformatf("write %05x = %08x: response %b, expected %b", address, data, result, expected));
  endtask

  task automatic axi_read(logic [19:0] address, output logic [31:0] data,
                          input logic [1:0] expected = OKAY);
    logic [1:0] result;
    u_axi.read(address, data, result);
    if (result !== expected)
      fail($sformatf("read %05x: response %b, expected %b", address, result, expected));
  endtask

  task automatic expect_read(logic [19:0] address, logic [31:0] expected, string what,
                             logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    axi_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: read %05x gives %08x, expected %08x", what, address, data & mask,
                     expected & mask));
  endtask

  task automatic read_status(output logic [31:0] status);
    axi_read(REG_STATUS, status);
  endtask

  task automatic cfg(int select, int address, logic [31:0] data);
    axi_write(REG_CONFIG + 20'(select << 14) + 20'(address << 2), data);
  endtask

  // ===========================================================================
  // Program image
  // ===========================================================================
  function automatic void program_clear();
    for (int t = 0; t < 4; t++) begin
      prog_length[t] = 0;
      prog_bias[t] = 4'h0;
      prog_seed[t] = 16'(t + 1);
      for (int o = 0; o < 16; o++) begin
        prog_kind[t][o] = LOAD;
        prog_slot[t][o] = 3'd0;
        prog_byte[t][o] = 3'd0;
        prog_value[t][o] = 8'd0;
        prog_mask[t][o] = 6'd0;
      end
    end
  endfunction

  function automatic void op(int thread, logic [1:0] kind, logic [2:0] slot, logic [2:0] tuple_byte = 3'd0,
                             logic [7:0] value = 8'd0, logic [5:0] mask = 6'd0);
    int index = prog_length[thread];
    prog_kind[thread][index] = kind;
    prog_slot[thread][index] = slot;
    prog_byte[thread][index] = tuple_byte;
    prog_value[thread][index] = value;
    prog_mask[thread][index] = mask;
    prog_length[thread]++;
  endfunction

  task automatic write_program();
    for (int t = 0; t < 4; t++) begin
      for (int o = 0; o < prog_length[t]; o++) begin
        cfg(ALL_TILES, t * 16 + o, {10'h0, prog_mask[t][o], prog_value[t][o], prog_byte[t][o],
                                    prog_slot[t][o], prog_kind[t][o]});
        u_fabric.set_op(t, o, prog_kind[t][o], prog_slot[t][o], prog_byte[t][o],
                        prog_value[t][o], prog_mask[t][o]);
      end
      cfg(ALL_TILES, CFG_LENGTH + t, prog_length[t]);
      cfg(ALL_TILES, CFG_SEED + t, prog_seed[t]);
      u_fabric.length[t] = prog_length[t];
      u_fabric.bias[t] = int'(prog_bias[t]);
      u_fabric.seed[t] = prog_seed[t];
    end
    cfg(ALL_TILES, CFG_BIAS, {prog_bias[3], prog_bias[2], prog_bias[1], prog_bias[0]});
  endtask

  task automatic write_bases(bit spread);
    logic [47:0] base;
    for (int k = 0; k < 8; k++) begin
      if (!spread)
        base = 48'h0000_1000_0000;
      else if (k == 7)
        base = 48'hFFFF_FFFF_FF00;
      else
        base = {16'($urandom), $urandom} & 48'hFFFF_FFFF_FFF8;
      cfg(k, CFG_BASE_LO, base[31:0]);
      cfg(k, CFG_BASE_HI, {16'h0, base[47:32]});
      u_fabric.base[k] = base;
    end
  endtask

  task automatic write_iteration_limit(int limit);
    cfg(ALL_TILES, CFG_ITER, limit);
  endtask

  task automatic cam_entry(int entry, logic [63:0] value, logic [63:0] mask, logic [4:0] bin,
                           bit valid = 1'b1);
    logic [31:0] words [0:4];
    words[0] = value[31:0];
    words[1] = value[63:32];
    words[2] = mask[31:0];
    words[3] = mask[63:32];
    words[4] = {26'h0, valid, bin};
    for (int f = 0; f < 5; f++) begin
      cfg(ALL_TILES, CFG_CAM + entry * 8 + f, words[f]);
      u_score.cam_field(entry, f, words[f]);
    end
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================
  // Resets change on the falling clock edge and are held for the specification's
  // minimum: 16 clk cycles for rst_n and arst_n, 20 ns for trst_n.
  function automatic int tap_reset_cycles();
    int count = $rtoi(20.0 / period_ns) + 1;
    return (count < 4) ? 4 : count;
  endfunction

  function automatic void core_reset_effects();
    u_fabric.clear_run();
    u_score.cam_reset();
    program_clear();
    for (int t = 0; t < 4; t++) begin
      u_fabric.length[t] = 0;
      u_fabric.bias[t] = 0;
      u_fabric.seed[t] = 16'h0;
    end
    for (int k = 0; k < 8; k++)
      u_fabric.base[k] = 48'h0;
  endfunction

  task automatic pulse_resets(bit core, bit axi, bit tap);
    int length = tap ? ((tap_reset_cycles() > RESET_CYCLES) ? tap_reset_cycles() : RESET_CYCLES)
                     : RESET_CYCLES;
    @(negedge clk);
    if (core) rst_n = 1'b0;
    if (axi)  arst_n = 1'b0;
    if (tap)  trst_n = 1'b0;
    if (core)
      core_reset_effects();
    if (axi)
      generation = 2'd0;
    for (int n = 0; n < length; n++) begin
      @(negedge clk);
      if (core && n == RESET_CYCLES - 1) begin
        rst_n = 1'b1;
        core_release = u_fabric.cycle;
        for (int k = 0; k < 8; k++)
          drop_base[k] = u_fabric.dropped_total[k];
      end
      if (axi && n == RESET_CYCLES - 1)  arst_n = 1'b1;
      if (tap && n == length - 1)        trst_n = 1'b1;
    end
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    arst_n = 1'b0;
    trst_n = 1'b0;
    cycles(4);
    pulse_resets(1'b1, 1'b1, 1'b1);
    cycles(8);
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================
  logic [11:0] run_number = 12'h0;
  int          run_test   = 0;

  task automatic start_run(int test, logic [11:0] number, int drain_interval = 0);
    run_test = test;
    run_number = number;
    axi_write(REG_TEST, test);
    axi_write(REG_RUN_NUMBER, number);
    axi_write(REG_DRAIN_INTERVAL, drain_interval);
    generation = generation + 2'd1;
    u_fabric.generation = generation;
    u_fabric.pass = {number, 12'h0};
    u_fabric.clear_run();
    u_score.clear_run();
    axi_write(REG_CONTROL, CMD_START);
  endtask

  // Done means that the final drain has written the row, so the first STATUS
  // that shows it must show no run, no drain and idle tiles as well.
  task automatic wait_done(int limit_cycles, output logic [31:0] status);
    longint deadline = cycle + limit_cycles;
    do begin
      cycles(16);
      read_status(status);
      if (cycle > deadline) begin
        fail($sformatf("run on test %0d not done after %0d cycles, status %08x",
                       run_test, limit_cycles, status));
        return;
      end
    end while (!status[STATUS_DONE] || status[STATUS_PENDING]);
    if (status[STATUS_RUNNING] || status[STATUS_DRAIN] || status[7:0] != 8'h00)
      fail($sformatf("STATUS %08x shows done before the run and its final drain have ended", status));
  endtask

  task automatic check_row(int test, string what);
    logic [31:0] data;
    if (!u_score.row_known[test]) begin
      fail($sformatf("%s: bench has no expected contents for row %0d", what, test));
      return;
    end
    for (int b = 0; b < 32; b++) begin
      axi_read(REG_HIST + 20'(test * 128 + b * 4), data);
      if (data !== u_score.hist[test][b])
        fail($sformatf("%s: HIST[%0d][%0d] = %0d, expected %0d", what, test, b, data,
                       u_score.hist[test][b]));
    end
  endtask

  // Bins 0, 12 and 31 only, for the short runs after a reset
  task automatic check_bins(int test, string what);
    logic [31:0] data;
    int          picks [3] = '{0, 12, 31};
    foreach (picks[n]) begin
      axi_read(REG_HIST + 20'(test * 128 + picks[n] * 4), data);
      if (data !== u_score.hist[test][picks[n]])
        fail($sformatf("%s: HIST[%0d][%0d] = %0d, expected %0d", what, test, picks[n], data,
                       u_score.hist[test][picks[n]]));
    end
  endtask

  // Waits for the run's end and checks every tile against the scoreboard.
  task automatic finish_run(int limit, bit stopped = 1'b0, int timeout = 100000,
                            bit check_slips = 1'b0, bit expect_slips = 1'b0, bit quick = 1'b0);
    logic [31:0] status;
    logic [31:0] data;
    int          iterations [0:7];

    wait_done(timeout, status);
    note($sformatf("test %0d: issue timing checked on %0d of %0d requests of tile 0", run_test,
                   u_fabric.timing_checked[0], u_fabric.requests_seen[0]));
    if (status[15:14] !== generation)
      fail($sformatf("STATUS generation %0d, expected %0d", status[15:14], generation));

    for (int k = 0; k < 8; k++) begin
      if (quick && k != 0 && k != 7) begin
        iterations[k] = stopped ? u_fabric.cur_iter[k] : limit;
        u_fabric.check_complete(k, limit);
        for (int i = 0; i < iterations[k] && i < 1024; i++)
          u_score.count(k, u_fabric.tuple_seen[k][i]);
        drop_base[k] = u_fabric.dropped_total[k];
        continue;
      end
      axi_read(REG_TILE_ITER + 20'(16 * k), data);
      iterations[k] = int'(data);
      if (!stopped && data != limit)
        fail($sformatf("TILE_ITER[%0d] = %0d, expected %0d", k, data, limit));
      if (stopped) begin
        if (u_fabric.cur_iter[k] != iterations[k] && u_fabric.cur_iter[k] != iterations[k] - 1)
          fail($sformatf("tile %0d classified %0d iterations but issued %0d", k, iterations[k],
                         u_fabric.cur_iter[k] + 1));
      end else begin
        u_fabric.check_complete(k, limit);
      end
      if (u_fabric.run_outstanding[k] != 0)
        fail($sformatf("tile %0d idle with %0d requests unanswered", k, u_fabric.run_outstanding[k]));
      for (int i = 0; i < iterations[k] && i < 1024; i++)
        u_score.count(k, u_fabric.tuple_seen[k][i]);

      axi_read(REG_TILE_DROP + 20'(16 * k), data);
      if (data != u_fabric.dropped_total[k] - drop_base[k])
        fail($sformatf("TILE_DROP[%0d] = %0d, expected %0d", k, data,
                       u_fabric.dropped_total[k] - drop_base[k]));
      drop_base[k] = u_fabric.dropped_total[k];

      if (quick && !check_slips && !u_fabric.slips_known(k))
        continue;
      axi_read(REG_TILE_SLIP + 20'(16 * k), data);
      if (!stopped && u_fabric.slips_known(k) && longint'(data) != u_fabric.slips_expected[k])
        fail($sformatf("TILE_SLIP[%0d] = %0d, expected %0d from the issue timing", k, data,
                       u_fabric.slips_expected[k]));
      if (check_slips && expect_slips && data == 0)
        fail($sformatf("TILE_SLIP[%0d] = 0 with threads contending", k));
      if (check_slips && !expect_slips && data != 0)
        fail($sformatf("TILE_SLIP[%0d] = %0d with one thread", k, data));
    end

    if (status[23:16] !== u_score.forbidden_flags())
      fail($sformatf("STATUS forbidden flags %02x, expected %02x", status[23:16],
                     u_score.forbidden_flags()));
    u_score.finish_run(run_test);
    if (quick)
      check_bins(run_test, $sformatf("test %0d", run_test));
    else
      check_row(run_test, $sformatf("test %0d", run_test));
  endtask

  task automatic default_fabric();
    u_fabric.latency = 4;
    if ($value$plusargs("fab_latency=%d", u_fabric.latency)) ;
    u_fabric.latency_spread = 0;
    u_fabric.random_order = 1'b0;
    u_fabric.stretch_pct = 0;
    u_fabric.slow_thread = -1;
    u_fabric.slow_extra = 0;
    u_fabric.tuple_mode = 1'b0;
    u_fabric.check_skew = 1'b1;
    u_fabric.allow_partial = 1'b0;
  endtask

  // ===========================================================================
  // Programs
  // ===========================================================================
  // Store buffering on slots 0 and 1, with two observer threads
  task automatic program_store_buffering(bit with_stores = 1'b1, bit send = 1'b1);
    program_clear();
    if (with_stores) op(0, STORE, 3'd0, 3'd0, 8'h01);
    op(0, LOAD, 3'd1, 3'd0);
    if (with_stores) op(1, STORE, 3'd1, 3'd0, 8'h01);
    op(1, LOAD, 3'd0, 3'd1);
    op(2, LOAD, 3'd0, 3'd2);
    op(2, LOAD, 3'd1, 3'd3);
    op(3, LOAD, 3'd1, 3'd4);
    op(3, LOAD, 3'd0, 3'd5);
    if (send)
      write_program();
  endtask

  // Four allowed store-buffering outcomes over bytes 0 and 1; the rest is forbidden
  task automatic cam_store_buffering();
    cam_entry(0, 64'h0101, 64'hFFFF, 5'd1);
    cam_entry(1, 64'h0100, 64'hFFFF, 5'd2);
    cam_entry(2, 64'h0001, 64'hFFFF, 5'd3);
    cam_entry(3, 64'h0000_0000_0101_0000, 64'h0000_0000_FFFF_0000, 5'd7, 1'b0);
  endtask

  // ===========================================================================
  // Run: classify
  // ===========================================================================
  task automatic classify_case(string path, int test, int drain_interval);
    int entries;
    int iterations;
    int position;
    int order [$];
    int pick;
    int entry;
    int field;
    int forbidden;
    logic [31:0] word;
    logic [63:0] tuple;
    logic [5:0]  result;
    longint      reference [0:31];

    for (int i = 0; i < 4096; i++)
      case_words[i] = 32'hDEAD_BEEF;
    $readmemh(path, case_words);
    entries = int'(case_words[0]);
    iterations = int'(case_words[1]);
    if (case_words[0] === 32'hDEAD_BEEF || entries > 16 || iterations > 512 || iterations == 0) begin
      fail($sformatf("case file %s missing or malformed", path));
      return;
    end
    note($sformatf("case %s: %0d entries, %0d iterations", path, entries, iterations));

    // entries in random word order; stale entries of an earlier case are invalidated
    for (int e = 0; e < 16; e++)
      if (u_score.cam_valid[e] && e >= entries) begin
        cfg(ALL_TILES, CFG_CAM + e * 8 + 4, 32'h0);
        u_score.cam_field(e, 4, 32'h0);
      end
    for (int n = 0; n < entries * 5; n++)
      order.push_back(n);
    while (order.size() > 0) begin
      pick = $urandom_range(order.size() - 1);
      entry = order[pick] / 5;
      field = order[pick] % 5;
      order.delete(pick);
      word = case_words[2 + entry * 5 + field];
      cfg(ALL_TILES, CFG_CAM + entry * 8 + field, word);
      u_score.cam_field(entry, field, word);
    end

    // tuples, and the bench's own classification of them against the case file
    position = 2 + entries * 5;
    for (int b = 0; b < 32; b++)
      reference[b] = 0;
    forbidden = 0;
    for (int i = 0; i < iterations; i++) begin
      tuple = {case_words[position + 2 * i + 1], case_words[position + 2 * i]};
      u_fabric.case_tuple[i] = tuple;
      result = u_score.classify(tuple);
      reference[result[4:0]]++;
      if (result[5])
        forbidden++;
    end
    position += 2 * iterations;
    for (int b = 0; b < 32; b++)
      if (reference[b] != longint'(case_words[position + b]))
        fail($sformatf("case %s: bin %0d expected %0d by the case file, %0d by the reference",
                       path, b, case_words[position + b], reference[b]));
    if (forbidden != int'(case_words[position + 32]))
      fail($sformatf("case %s: %0d forbidden by the case file, %0d by the reference",
                     path, case_words[position + 32], forbidden));

    write_iteration_limit(iterations);
    start_run(test, 12'(test + 12'h100), drain_interval);
    finish_run(iterations, 1'b0, 200000);

    // histogram row is eight times the case's counts
    for (int b = 0; b < 32; b++)
      if (u_score.hist[test][b] != 8 * case_words[position + b])
        fail($sformatf("case %s: tiles classified bin %0d %0d times, case file says %0d per tile",
                       path, b, u_score.hist[test][b], case_words[position + b]));
  endtask

  task automatic run_classify();
    string basic_path  = "tests/cases/classify_basic.memh";
    string random_path = "tests/cases/classify_random.memh";
    if ($value$plusargs("case_basic=%s", basic_path)) ;
    if ($value$plusargs("case_random=%s", random_path)) ;

    power_up();
    default_fabric();
    u_fabric.tuple_mode = 1'b1;
    program_clear();
    for (int t = 0; t < 4; t++) begin
      op(t, LOAD, 3'(2 * t), 3'(2 * t));
      op(t, LOAD, 3'(2 * t + 1), 3'(2 * t + 1));
    end
    write_program();
    write_bases(1'b1);

    classify_case(basic_path, 1, 0);
    classify_case(random_path, 2, 48);
    classify_sweep(3);
    classify_entries(7);
  endtask

  // Every entry holds one value with all 64 bits compared, and each tuple but
  // the last differs from it in one bit, so only the last may match. An entry
  // that ignores a compared bit, or holds it inverted, takes a count from bin
  // 31. The second pass holds the complement, so every value bit is checked
  // at both levels.
  task automatic classify_sweep(int test);
    logic [63:0] value = {$urandom, $urandom};
    int          count = 65;

    for (int pass = 0; pass < 2; pass++) begin
      for (int e = 0; e < u_score.ENTRIES; e++) begin
        if (pass == 0) begin
          cam_entry(e, value, 64'hFFFF_FFFF_FFFF_FFFF, 5'(e % 31));
        end else begin
          for (int f = 0; f < 2; f++) begin
            cfg(ALL_TILES, CFG_CAM + e * 8 + f, value[32 * f +: 32]);
            u_score.cam_field(e, f, value[32 * f +: 32]);
          end
        end
      end
      for (int b = 0; b < 64; b++)
        u_fabric.case_tuple[b] = value ^ (64'h1 << b);
      u_fabric.case_tuple[64] = value;

      write_iteration_limit(count);
      start_run(test + pass, 12'(test + pass + 12'h100));
      finish_run(count, 1'b0, 100000, 1'b0, 1'b0, 1'b1);
      if (u_score.hist[test + pass][31] != 8 * (count - 1))
        fail($sformatf("sweep pass %0d: %0d of %0d one-bit flips counted as forbidden", pass,
                       u_score.hist[test + pass][31], 8 * (count - 1)));
      value = ~value;
    end
  endtask

  // Every CAM entry of the tile, written in random word order and followed by
  // writes to the ignored field addresses and to aliases of the entry
  // addresses. Each entry gets its exact value, a tuple that differs in every
  // bit that it does not compare, and tuples that differ in one compared bit
  // of either half, which it must not match.
  task automatic classify_entries(int test);
    int          entries = u_score.ENTRIES;
    int          order [$];
    int          pick;
    int          count = 0;
    int          bit_low;
    int          bit_high;
    logic [63:0] value [0:31];
    logic [63:0] mask  [0:31];
    logic [63:0] tuples [$];
    logic [31:0] word;
    logic [11:0] alias_high [4] = '{12'h200, 12'h400, 12'h800, 12'hE00};
    int          last_entry [0:4];
    int          other;

    if ($value$plusargs("cam_entries=%d", entries)) ;
    u_score.entries = entries;
    note($sformatf("classify: %0d CAM entries", entries));

    for (int e = 0; e < u_score.ENTRIES; e++) begin
      value[e] = {$urandom, $urandom};
      mask[e] = {$urandom, $urandom};
      mask[e][$urandom_range(31)] = 1'b0;
      mask[e][32 + $urandom_range(31)] = 1'b0;
      mask[e][$urandom_range(31)] = 1'b1;
      mask[e][32 + $urandom_range(31)] = 1'b1;
    end
    for (int n = 0; n < u_score.ENTRIES * 5; n++)
      order.push_back(n);
    while (order.size() > 0) begin
      int e;
      int f;
      pick = $urandom_range(order.size() - 1);
      e = order[pick] / 5;
      f = order[pick] % 5;
      order.delete(pick);
      case (f)
        0: word = value[e][31:0];
        1: word = value[e][63:32];
        2: word = mask[e][31:0];
        3: word = mask[e][63:32];
        default: word = {26'h0, 1'b1, 5'(e)};
      endcase
      cfg(ALL_TILES, CFG_CAM + e * 8 + f, word);
      u_score.cam_field(e, f, word);
      last_entry[f] = e;
    end

    // ignored addresses, which must change no entry
    for (int e = 0; e < u_score.ENTRIES; e++) begin
      cfg(ALL_TILES, CFG_CAM + e * 8 + 5 + $urandom_range(2), $urandom);
      for (int f = 0; f < 5; f++)
        cfg(ALL_TILES, alias_high[$urandom_range(3)] + e * 8 + f, $urandom);
    end
    for (int a = 12'h04D; a < 12'h100; a += 1 + $urandom_range(6))
      cfg(ALL_TILES, a, $urandom);

    // exact, all unmasked bits flipped, and one masked flip in each half
    for (int e = 0; e < u_score.ENTRIES; e++) begin
      tuples.push_back(value[e]);
      tuples.push_back(value[e] ^ ~mask[e]);
      do bit_low = $urandom_range(31); while (!mask[e][bit_low]);
      do bit_high = 32 + $urandom_range(31); while (!mask[e][bit_high]);
      tuples.push_back(value[e] ^ (64'h1 << bit_low));
      tuples.push_back(value[e] ^ (64'h1 << bit_high));
    end
    while (tuples.size() > 0) begin
      pick = $urandom_range(tuples.size() - 1);
      u_fabric.case_tuple[count++] = tuples[pick];
      tuples.delete(pick);
    end

    write_iteration_limit(count);
    start_run(test, 12'(test + 12'h100));
    finish_run(count, 1'b0, 200000);
    for (int e = 0; e < entries && e < 31; e++)
      if (u_score.hist[test][e] < 8 * 2)
        fail($sformatf("entry %0d matched %0d tuples on eight tiles, at least 16 expected", e,
                       u_score.hist[test][e]));

    // A write must change its own entry alone. One entry that wrote no field
    // last above gets new words, and every entry is matched again with its
    // unmasked bits flipped, so each entry has seen a write to another entry
    // come last in one of the two runs.
    do
      other = $urandom_range(entries - 1);
    while (other == last_entry[0] || other == last_entry[1] || other == last_entry[2] ||
           other == last_entry[3] || other == last_entry[4]);
    value[other] = {$urandom, $urandom};
    mask[other] = {$urandom, $urandom} | 64'h0000_0001_0000_0001;
    for (int f = 0; f < 5; f++) begin
      case (f)
        0: word = value[other][31:0];
        1: word = value[other][63:32];
        2: word = mask[other][31:0];
        3: word = mask[other][63:32];
        default: word = {26'h0, 1'b1, 5'((other + 1) % 31)};
      endcase
      cfg(ALL_TILES, CFG_CAM + other * 8 + f, word);
      u_score.cam_field(other, f, word);
    end
    for (int e = 0; e < entries; e++)
      u_fabric.case_tuple[e] = value[e] ^ ~mask[e];
    write_iteration_limit(entries);
    start_run(test + 2, 12'(test + 12'h110));
    finish_run(entries, 1'b0, 100000);

    // rst_n clears every counter: a run that has counted in every bin is cut
    // by a core reset, and the next run's first drain must hold its own counts
    for (int e = 0; e < u_score.ENTRIES; e++)
      u_fabric.case_tuple[e] = value[e];
    write_iteration_limit(0);
    start_run(test + 1, 12'(test + 12'h101));
    while (u_fabric.cur_iter[0] < u_score.ENTRIES + 2)
      @(posedge clk);
    pulse_resets(1'b1, 1'b0, 1'b0);
    u_score.forget_row(test + 1);
    default_fabric();
    program_after_reset();
    start_run(test + 1, 12'(test + 12'h102));
    finish_run(3, 1'b0, 20000);
  endtask

  // ===========================================================================
  // Run: throughput
  // ===========================================================================
  task automatic run_throughput();
    longint longest = 0;
    int     limit   = 40;

    power_up();
    default_fabric();
    program_clear();
    for (int t = 0; t < 4; t++) begin
      op(t, STORE, 3'(t), 3'd0, 8'(t + 1));
      op(t, LOAD, 3'((t + 1) % 4), 3'(2 * t));
      op(t, LOAD, 3'((t + 2) % 4), 3'(2 * t + 1));
    end
    write_program();
    write_bases(1'b1);
    cam_entry(0, 64'h0403_0201_0302_0104, 64'hFFFF_FFFF_FFFF_FFFF, 5'd3);
    cam_entry(1, 64'h0000_0000_0000_0000, 64'h0000_0000_0000_FFFF, 5'd4);
    cam_entry(2, 64'h0, 64'h0, 5'd5);
    write_iteration_limit(limit);
    start_run(3, 12'h003);
    finish_run(limit, 1'b0, 100000, 1'b1, 1'b1);

    for (int k = 0; k < 8; k++)
      if (u_fabric.max_iteration_interval(k) > longest)
        longest = u_fabric.max_iteration_interval(k);
    $display("FIGURE iteration_cycles %0d", longest);
    if (longest > 25 || longest == 0)
      fail($sformatf("longest interval between iteration starts is %0d cycles, limit 25", longest));
  endtask

  // ===========================================================================
  // Run: virus
  // ===========================================================================
  // Window of the virus load, from the first request at the ports to the
  // first STATUS read that shows the final drain done
  bit          virus_open          = 1'b0;
  bit          virus_closed        = 1'b0;
  longint      virus_cycles        = 0;
  longint      virus_window        = 0;
  longint      virus_requests      [0:7];
  longint      virus_responses     [0:7];
  longint      virus_tuples        = 0;
  longint      virus_iterations    = 0;
  longint      virus_first_start   = 0;
  longint      virus_last_start    = 0;
  longint      virus_issue_cycles  = 0;
  longint      virus_issue_grants  = 0;
  int          virus_reads         = 0;
  int          virus_drain_reads   = 0;

  // Tile 0's tuple is rebuilt from the responses on channel 0, so a change
  // is counted 3 cycles before the CAM sees it.
  task automatic virus_monitor();
    logic [7:0]  taken;
    logic [7:0]  answered;
    logic [47:0] offset;
    logic [15:0] iteration = 16'h0;
    logic [71:0] response;
    logic [63:0] tuple     = 64'h0;
    logic [63:0] next;
    logic [7:0]  observed;
    int          thread;
    int          operation;
    longint      first     = -1;
    longint      last      = -1;

    for (int k = 0; k < 8; k++) begin
      virus_requests[k] = 0;
      virus_responses[k] = 0;
    end
    while (!virus_closed && (fab_req_valid & fab_req_ready) == 8'h00)
      @(posedge clk);
    if (virus_closed) begin
      fail("virus run ended without a fabric request");
      return;
    end
    $display("FIGURE virus_start_ns %0d", longint'($realtime));
    virus_open = 1'b1;

    while (!virus_closed) begin
      taken = fab_req_valid & fab_req_ready;
      answered = fab_rsp_valid & fab_rsp_ready;
      virus_cycles++;
      for (int k = 0; k < 8; k++) begin
        virus_requests[k] += taken[k];
        virus_responses[k] += answered[k];
      end

      // iterations and issue phases of tile 0
      if (taken[0]) begin
        offset = fab_req_data[63:16] - u_fabric.base[0];
        if (first < 0 || offset[21:6] != iteration) begin
          if (first >= 0)
            virus_issue_cycles += last - first + 1;
          if (tuple != 64'h0)
            virus_tuples++;
          tuple = 64'h0;
          iteration = offset[21:6];
          virus_iterations++;
          first = virus_cycles;
          if (virus_iterations == 1)
            virus_first_start = virus_cycles;
          virus_last_start = virus_cycles;
        end
        last = virus_cycles;
        virus_issue_grants++;
      end

      // tuple of tile 0
      if (answered[0]) begin
        response = fab_rsp_data[71:0];
        thread = int'(response[5:4]);
        operation = int'(response[3:0]);
        if (prog_kind[thread][operation] == LOAD) begin
          observed = (response[71:48] == u_fabric.pass) ? response[15:8] : 8'h0;
          next = tuple;
          next[8 * prog_byte[thread][operation] +: 8] = observed;
          if (next != tuple)
            virus_tuples++;
          tuple = next;
        end
      end
      @(posedge clk);
    end
    if (first >= 0)
      virus_issue_cycles += last - first + 1;
  endtask

  // STATUS is polled back to back, so the window ends within one read of the
  // final drain's last histogram write. The drain bit of each read gives a
  // sampled share of the window with a drain active.
  task automatic virus_wait_done(int limit_cycles);
    longint      deadline = cycle + limit_cycles;
    logic [31:0] status;
    realtime     issued;
    longint      issued_cycles;
    bit          counted;

    do begin
      issued = $realtime;
      issued_cycles = virus_cycles;
      counted = virus_open;
      read_status(status);
      if (counted) begin
        virus_reads++;
        if (status[STATUS_DRAIN])
          virus_drain_reads++;
      end
      if (cycle > deadline) begin
        fail($sformatf("virus run not done after %0d cycles, status %08x", limit_cycles, status));
        virus_closed = 1'b1;
        return;
      end
    end while (!status[STATUS_DONE] || status[STATUS_PENDING]);
    virus_closed = 1'b1;
    virus_window = issued_cycles;
    $display("FIGURE virus_end_ns %0d", longint'(issued));
    if (status[STATUS_RUNNING] || status[STATUS_DRAIN] || status[7:0] != 8'h00)
      fail($sformatf("STATUS %08x shows done before the run and its final drain have ended", status));
  endtask

  function automatic string virus_share(longint count, longint total);
    return $sformatf("%0.3f", (total == 0) ? 0.0 : real'(count) / real'(total));
  endfunction

  task automatic run_virus();
    int          limit    = 16;
    logic [7:0]  first    [0:3] = '{8'h5A, 8'hA5, 8'h3C, 8'hC3};
    logic [7:0]  second;
    logic [63:0] final_tuple;
    logic [63:0] value;
    logic [63:0] mask;
    int          low;

    power_up();
    default_fabric();
    u_fabric.latency = 1;

    // Each thread owns slots 2t and 2t+1 and tuple bytes 2t and 2t+1. Slot
    // 2t holds the first value from op 0, slot 2t+1 reads 0 until op 7 stores
    // the complement there, and the loads alternate between the two slots,
    // so every load response changes its byte.
    program_clear();
    for (int t = 0; t < 4; t++) begin
      logic [2:0] slot_a;
      logic [2:0] slot_b;
      logic [2:0] byte_p;
      logic [2:0] byte_q;
      logic [5:0] skew [0:15];

      slot_a = 3'(2 * t);
      slot_b = 3'(2 * t + 1);
      byte_p = 3'(2 * t);
      byte_q = 3'(2 * t + 1);

      // Skews of 0 to 3 cycles keep one thread eligible in every cycle
      // while all four threads run.
      for (int o = 0; o < 16; o++)
        skew[o] = 6'((o + t) % 3 + 1);
      second = ~first[t];
      prog_seed[t] = 16'($urandom);
      op(t, STORE, slot_a, 3'd0,   first[t], skew[0]);
      op(t, LOAD,  slot_a, byte_p, 8'h0,     skew[1]);
      op(t, LOAD,  slot_a, byte_q, 8'h0,     skew[2]);
      op(t, LOAD,  slot_b, byte_p, 8'h0,     skew[3]);
      op(t, LOAD,  slot_b, byte_q, 8'h0,     skew[4]);
      op(t, LOAD,  slot_a, byte_p, 8'h0,     skew[5]);
      op(t, LOAD,  slot_a, byte_q, 8'h0,     skew[6]);
      op(t, STORE, slot_b, 3'd0,   second,   skew[7]);
      op(t, LOAD,  slot_b, byte_p, 8'h0,     skew[8]);
      op(t, LOAD,  slot_b, byte_q, 8'h0,     skew[9]);
      op(t, LOAD,  slot_a, byte_p, 8'h0,     skew[10]);
      op(t, LOAD,  slot_a, byte_q, 8'h0,     skew[11]);
      op(t, LOAD,  slot_b, byte_p, 8'h0,     skew[12]);
      op(t, LOAD,  slot_b, byte_q, 8'h0,     skew[13]);
      op(t, LOAD,  slot_a, byte_p, 8'h0,     skew[14]);
      op(t, LOAD,  slot_a, byte_q, 8'h0,     skew[15]);
      final_tuple[16 * t +: 16] = {first[t], first[t]};
    end
    write_program();
    write_bases(1'b1);

    // Allowed set, every entry valid
    // group 0: one byte holding the complement, seen mid-iteration only
    // group 1: a byte pair holding 0 and the first value
    // group 2: random, never matching the final tuple
    // group 3: the final tuple under different masks
    for (int e = 0; e < u_score.ENTRIES; e++) begin
      low = 8 * (e % 8);
      case (e / 8)
        0: begin
          value = 64'({~first[e % 8 / 2]}) << low;
          mask = 64'hFF << low;
        end
        1: begin
          value = 64'(final_tuple[(low + 8) % 64 +: 8]) << ((low + 8) % 64);
          mask = (64'hFF << low) | (64'hFF << ((low + 8) % 64));
        end
        2: begin
          value = {$urandom, $urandom};
          mask = {$urandom, $urandom} | (64'h1 << $urandom_range(63));
          if (((final_tuple ^ value) & mask) == 64'h0)
            value = value ^ (mask & -mask);
        end
        default: begin
          value = final_tuple;
          mask = (e % 8 == 0) ? 64'hFFFF_FFFF_FFFF_FFFF : ({$urandom, $urandom} | (64'hFF << low));
        end
      endcase
      cam_entry(e, value, mask, 5'(e % 31));
    end

    // FB_BIAS keeps its reset value 0 in every bin, so feedback leaves the
    // skews that the fabric model predicts unchanged.
    axi_write(REG_FB_MASK, 32'hFFFF_FFFF);
    axi_write(REG_FB_CONTROL, 32'h1);
    write_iteration_limit(limit);

    virus_open = 1'b0;
    virus_closed = 1'b0;
    virus_reads = 0;
    virus_drain_reads = 0;
    fork
      virus_monitor();
      begin
        start_run(4, 12'h004, 1);
        virus_wait_done(100000);
      end
    join

    // load in the window
    $display("FIGURE virus_window_cycles %0d", virus_window);
    for (int k = 0; k < 8; k++)
      $display("FIGURE virus_request_duty_%0d %s", k, virus_share(virus_requests[k], virus_window));
    for (int k = 0; k < 8; k++)
      $display("FIGURE virus_response_duty_%0d %s", k, virus_share(virus_responses[k], virus_window));
    $display("FIGURE virus_issue_phase_duty %s", virus_share(virus_issue_grants, virus_issue_cycles));
    $display("FIGURE virus_iteration_cycles %s",
             virus_share(virus_last_start - virus_first_start, virus_iterations - 1));
    $display("FIGURE virus_tuple_duty %s", virus_share(virus_tuples, virus_window));
    $display("FIGURE virus_drain_duty %s", virus_share(virus_drain_reads, virus_reads));
    if (virus_iterations != limit)
      fail($sformatf("virus window holds %0d iterations of tile 0, expected %0d", virus_iterations, limit));

    finish_run(limit, 1'b0, 100000);
  endtask

  // ===========================================================================
  // Run: ordering
  // ===========================================================================
  task automatic run_ordering();
    int          limit = 24;
    logic [31:0] status;
    logic [31:0] data;

    power_up();
    default_fabric();
    u_fabric.random_order = 1'b1;
    u_fabric.latency_spread = 12;
    u_fabric.stretch_pct = 20;
    u_fabric.check_skew = 1'b0;
    u_fabric.slow_thread = 3;
    u_fabric.slow_kind = 2;
    u_fabric.slow_extra = 40;

    program_clear();
    op(0, STORE, 3'd0, 3'd0, 8'h01);
    op(0, FENCE, 3'd0);
    op(0, LOAD, 3'd1, 3'd0);
    op(1, STORE, 3'd1, 3'd0, 8'h01);
    op(1, FENCE, 3'd0);
    op(1, LOAD, 3'd0, 3'd1);
    op(2, LOAD, 3'd0, 3'd2, 8'h0, 6'h07);
    op(2, LOAD, 3'd1, 3'd3, 8'h0, 6'h07);
    op(2, STORE, 3'd2, 3'd0, 8'h05, 6'h07);
    op(2, FENCE, 3'd0);
    op(2, LOAD, 3'd2, 3'd4);
    op(3, LOAD, 3'd2, 3'd5);
    op(3, FENCE, 3'd0);
    op(3, FENCE, 3'd0);
    op(3, STORE, 3'd3, 3'd0, 8'h09);
    op(3, LOAD, 3'd3, 3'd6);
    prog_bias[3] = 4'hF;
    write_program();
    write_bases(1'b1);
    cam_store_buffering();
    write_iteration_limit(limit);

    // responses that no tile issued: another generation, and an op index past the program
    start_run(5, 12'h005);
    cycles(200);
    for (int k = 0; k < 8; k++) begin
      u_fabric.inject(k, {generation + 2'd2, 2'd0, 4'd0}, 64'h0);
      u_fabric.inject(k, {generation, 2'd3, 4'd15}, {u_fabric.pass, 40'h1});
    end
    finish_run(limit, 1'b0, 200000);

    // stopped run: the unfinished iteration is not classified
    u_fabric.check_skew = 1'b1;
    u_fabric.stretch_pct = 0;
    write_iteration_limit(0);
    start_run(6, 12'h006);
    u_fabric.allow_partial = 1'b1;
    cycles(1500);
    axi_write(REG_CONTROL, CMD_STOP);
    finish_run(0, 1'b1, 20000);
    u_fabric.allow_partial = 1'b0;
  endtask

  // ===========================================================================
  // Run: histogram
  // ===========================================================================
  task automatic run_histogram();
    logic [31:0] status;
    logic [31:0] data;
    int          reader_errors = 0;
    bit          reading = 1'b1;

    power_up();
    default_fabric();

    // registers
    expect_read(REG_ID, ID_VALUE, "ID");
    axi_write(REG_TEST, 32'h0000_002A);
    expect_read(REG_TEST, 32'h2A, "TEST", 32'h3F);
    axi_write(REG_TEST, 32'h0000_0011, OKAY, 4'h0);
    expect_read(REG_TEST, 32'h2A, "TEST after a write without strobes", 32'h3F);
    axi_write(REG_RUN_NUMBER, 32'h0000_0ABC);
    expect_read(REG_RUN_NUMBER, 32'hABC, "RUN_NUMBER", 32'hFFF);
    axi_write(REG_DRAIN_INTERVAL, 32'h0000_1234);
    expect_read(REG_DRAIN_INTERVAL, 32'h1234, "DRAIN_INTERVAL", 32'hFFFF);
    axi_write(REG_FB_MASK, 32'h8421_0F0F);
    expect_read(REG_FB_MASK, 32'h8421_0F0F, "FB_MASK");
    axi_write(REG_FB_BIAS + 20'h7C, 32'h0000_5A5A);
    expect_read(REG_FB_BIAS + 20'h7C, 32'h5A5A, "FB_BIAS[31]", 32'hFFFF);
    axi_write(REG_FB_CONTROL, 32'h1);
    expect_read(REG_FB_CONTROL, 32'h1, "FB_CONTROL", 32'h1);
    axi_write(REG_FB_CONTROL, 32'h0);
    axi_write(REG_FB_BIAS + 20'h04, 32'h0000_0001);
    expect_read(REG_FB_CONTROL, 32'h0, "FB_CONTROL after other writes", 32'h1);
    axi_write(REG_FB_BIAS + 20'h04, 32'h0);
    axi_write(REG_ID, 32'h1, SLVERR);
    axi_write(REG_STATUS, 32'h1, SLVERR);
    axi_read(REG_CONTROL, data, SLVERR);
    axi_read(REG_CONFIG, data, SLVERR);
    axi_read(20'h00040, data, SLVERR);
    if (data !== 32'h0)
      fail($sformatf("unmapped read returns %08x", data));
    axi_write(20'h00044, 32'h1, SLVERR);
    axi_write(REG_CONFIG + 20'(9 << 14) + 20'(CFG_BIAS << 2), 32'h0, SLVERR);
    axi_write(REG_CONFIG + 20'(ALL_TILES << 14) + 20'(12'h04C << 2), 32'h1, SLVERR);

    // a write and a read waiting together: the write is served first
    u_axi.random_skew = 1'b0;
    fork
      axi_write(REG_TEST, 32'h0000_0015);
      expect_read(REG_TEST, 32'h15, "TEST read beside its write", 32'h3F);
    join
    u_axi.random_skew = 1'b1;

    program_store_buffering();
    write_bases(1'b0);
    cam_store_buffering();
    write_iteration_limit(16);

    note("histogram: CLEAR");

    // CLEAR of a row after power-up
    axi_write(REG_TEST, 32'd5);
    axi_write(REG_CONTROL, CMD_CLEAR);
    do begin
      cycles(8);
      read_status(status);
    end while (status[STATUS_CLEAR]);
    u_score.clear_row(5);
    check_row(5, "row 5 after CLEAR");

    note("histogram: runs");

    // row 3 by a run with a final drain only
    start_run(3, 12'h031);
    finish_run(16);

    // row 5 with back-to-back drains while row 3 is read
    write_iteration_limit(40);
    start_run(5, 12'h051, 1);
    fork
      begin
        int b = 0;
        while (reading) begin
          axi_read(REG_HIST + 20'(3 * 128 + b * 4), data);
          if (data !== u_score.hist[3][b]) begin
            fail($sformatf("HIST[3][%0d] read during drains gives %0d, expected %0d", b, data,
                           u_score.hist[3][b]));
          end
          b = (b + 7) % 32;
          cycles(4);
        end
      end
      begin
        finish_run(40);
        reading = 1'b0;
      end
    join

    // the same test again without CLEAR: its first drain writes
    write_iteration_limit(12);
    start_run(5, 12'h052, 30);
    finish_run(12);
    check_row(3, "row 3 after runs on row 5");

    note("histogram: feedback");

    // feedback: bin 2 takes every tuple, bin 9 none, so feedback chooses bin 9
    // and broadcasts its bias, which holds back thread 3
    cam_entry(0, 64'h0, 64'h0, 5'd2);
    cam_entry(1, 64'h0, 64'h0, 5'd9, 1'b0);
    cam_entry(2, 64'h0, 64'h0, 5'd9, 1'b0);
    for (int b = 0; b < 32; b++)
      axi_write(REG_FB_BIAS + 20'(4 * b), 32'h0);
    axi_write(REG_FB_BIAS + 20'(4 * 9), 32'h0000_F000);
    axi_write(REG_FB_MASK, (32'h1 << 2) | (32'h1 << 9));
    axi_write(REG_FB_CONTROL, 32'h1);
    u_fabric.check_skew = 1'b0;
    write_iteration_limit(30);
    start_run(6, 12'h061, 150);
    finish_run(30);
    expect_read(REG_FB_LAST, 32'h0000_0109, "FB_LAST", 32'h0000_011F);
    for (int k = 0; k < 8; k++) begin
      if (u_fabric.thread_gap[k][1][3] >= 16)
        fail($sformatf("tile %0d thread 3 held %0d cycles before any feedback", k,
                       u_fabric.thread_gap[k][1][3]));
      if (u_fabric.thread_gap[k][29][3] < 16)
        fail($sformatf("tile %0d thread 3 started %0d cycles into the last iteration, bias 15 expected",
                       k, u_fabric.thread_gap[k][29][3]));
    end
    axi_write(REG_FB_CONTROL, 32'h0);
    check_row(3, "row 3 at the end");
    check_row(5, "row 5 at the end");
  endtask

  // ===========================================================================
  // Run: stale
  // ===========================================================================
  task automatic run_stale();
    logic [23:0] old_pass = 24'h0AA000;
    int          limit    = 20;
    logic [47:0] base     = 48'h0000_1000_0000;

    power_up();
    default_fabric();
    write_bases(1'b0);

    // loads only, every location written by an older pass: every tuple is zero
    for (int k = 0; k < 8; k++)
      for (int i = 0; i < limit; i++)
        for (int s = 0; s < 4; s++)
          u_fabric.preload(k, base + 48'(i * 64 + s * 8), {old_pass, 32'h0, 8'(s + 1)});
    program_store_buffering(1'b0);
    cam_entry(0, 64'h0, 64'hFFFF_FFFF_FFFF_FFFF, 5'd4);
    cam_entry(1, 64'h0101, 64'hFFFF, 5'd5);
    write_iteration_limit(limit);
    start_run(8, 12'h0AB);
    finish_run(limit);
    if (u_score.hist[8][4] != 8 * limit)
      fail($sformatf("stale values counted: bin 4 has %0d of %0d", u_score.hist[8][4], 8 * limit));

    // the same locations in the pass that wrote them read as written
    start_run(9, 12'h0AA);
    finish_run(limit);
    if (u_score.hist[9][4] != 0)
      fail($sformatf("current-pass values read as initial: bin 4 has %0d", u_score.hist[9][4]));

    // store buffering over memory left by the two runs above
    program_store_buffering(1'b1);
    cam_entry(0, 64'h0101, 64'hFFFF, 5'd1);
    cam_entry(1, 64'h0100, 64'hFFFF, 5'd2);
    cam_entry(2, 64'h0001, 64'hFFFF, 5'd3);
    u_fabric.random_order = 1'b1;
    u_fabric.latency_spread = 8;
    start_run(10, 12'h0AC);
    finish_run(limit);
    start_run(11, 12'h0AD);
    finish_run(limit);
  endtask

  // ===========================================================================
  // Run: program
  // ===========================================================================
  // Program images that give every thread each kind of operation at each
  // index, with random slots, values, skew masks, seeds and biases, and
  // lengths of 8 to 16, the longest written as 16 to 31. The eight loads of an
  // image name the eight tuple bytes once each and read slots that the fabric
  // holds in the current pass, while the stores write the other four slots, so
  // every iteration gives one tuple that only entry 0 matches.
  task automatic run_program();
    int          images  = 8;
    int          limit   = 3;
    int          length  [0:3];
    bit          covered [0:3][0:15];
    int          load_at [0:3][0:15];
    logic [2:0]  slots   [0:7];
    logic [7:0]  held    [0:7];
    logic [63:0] tuple;
    logic [11:0] number;
    int          candidates [$];
    int          uncovered;
    int          pick;
    int          swap;
    logic [2:0]  slot;

    if ($value$plusargs("images=%d", images)) ;
    for (int t = 0; t < 4; t++)
      for (int o = 0; o < 16; o++)
        covered[t][o] = 1'b0;
    power_up();
    default_fabric();
    write_bases(1'b1);

    for (int image = 0; image < images; image++) begin
      program_clear();
      for (int t = 0; t < 4; t++) begin
        length[t] = (image % 2 == 1) ? 8 + $urandom_range(7) : 16;
        prog_seed[t] = 16'($urandom);
        prog_bias[t] = 4'($urandom_range(5));
        for (int o = 0; o < 16; o++)
          load_at[t][o] = -1;
      end

      // slots 0 to 3 of the shuffle are read, 4 to 7 written
      for (int n = 0; n < 8; n++)
        slots[n] = 3'(n);
      for (int n = 7; n > 0; n--) begin
        swap = $urandom_range(n);
        slot = slots[n];
        slots[n] = slots[swap];
        slots[swap] = slot;
      end

      // one load per tuple byte, at an operation not yet loaded where possible
      candidates.delete();
      for (int t = 0; t < 4; t++)
        for (int o = 0; o < length[t]; o++)
          if (!covered[t][o])
            candidates.push_back(t * 16 + o);
      uncovered = candidates.size();
      for (int t = 0; t < 4; t++)
        for (int o = 0; o < length[t]; o++)
          if (covered[t][o])
            candidates.push_back(t * 16 + o);
      for (int b = 0; b < 8; b++) begin
        pick = (uncovered > 0) ? $urandom_range(uncovered - 1)
                               : $urandom_range(candidates.size() - 1);
        load_at[candidates[pick] / 16][candidates[pick] % 16] = b;
        covered[candidates[pick] / 16][candidates[pick] % 16] = 1'b1;
        candidates.delete(pick);
        if (uncovered > 0)
          uncovered--;
      end

      tuple = 64'h0;
      for (int n = 0; n < 4; n++)
        held[n] = 8'($urandom);
      for (int t = 0; t < 4; t++)
        for (int o = 0; o < length[t]; o++) begin
          logic [5:0] mask = ($urandom_range(3) == 0) ? 6'($urandom) : 6'($urandom_range(7));
          if (load_at[t][o] >= 0) begin
            pick = $urandom_range(3);
            op(t, LOAD, slots[pick], 3'(load_at[t][o]), 8'($urandom), mask);
            tuple[8 * load_at[t][o] +: 8] = held[pick];
          end else begin
            case ((image + 3 * t + o) % 6)
              0:       op(t, FENCE, 3'($urandom), 3'($urandom), 8'($urandom), mask);
              1:       op(t, 2'd3, 3'($urandom), 3'($urandom), 8'($urandom), mask);
              default: op(t, STORE, slots[4 + $urandom_range(3)], 3'($urandom), 8'($urandom), mask);
            endcase
          end
        end
      write_program();
      if ($test$plusargs("program_trace"))
        for (int t = 0; t < 4; t++)
          for (int o = 0; o < length[t]; o++)
            note($sformatf("image %0d thread %0d op %0d: kind %0d slot %0d byte %0d mask %02x bias %0d seed %04x",
                           image, t, o, prog_kind[t][o], prog_slot[t][o], prog_byte[t][o],
                           prog_mask[t][o], prog_bias[t], prog_seed[t]));
      for (int t = 0; t < 4; t++)
        if (length[t] == 16)
          cfg(ALL_TILES, CFG_LENGTH + t, 16 + $urandom_range(15));
      cam_entry(0, tuple, 64'hFFFF_FFFF_FFFF_FFFF, 5'd12);
      write_iteration_limit(limit);

      // the read slots hold the current pass in every iteration of every tile
      number = 12'(12'h500 + image);
      for (int k = 0; k < 8; k++)
        for (int i = 0; i < limit; i++)
          for (int n = 0; n < 4; n++)
            u_fabric.preload(k, u_fabric.base[k] + 48'(i * 64 + slots[n] * 8),
                             {number, 12'h0, 32'h0, held[n]});
      start_run(14 + image % 2, number);
      finish_run(limit, 1'b0, 50000, 1'b0, 1'b0, 1'b1);
      for (int k = 0; k < 8; k++)
        for (int i = 0; i < limit; i++)
          if (u_fabric.tuple_seen[k][i] !== tuple)
            fail($sformatf("image %0d: fabric gave tile %0d the tuple %016x in iteration %0d, expected %016x",
                           image, k, u_fabric.tuple_seen[k][i], i, tuple));
      if (u_score.hist[14 + image % 2][12] != 8 * limit)
        fail($sformatf("image %0d: %0d of %0d iterations matched the expected tuple", image,
                       u_score.hist[14 + image % 2][12], 8 * limit));
    end

    uncovered = 0;
    for (int t = 0; t < 4; t++)
      for (int o = 0; o < 16; o++)
        if (!covered[t][o])
          uncovered++;
    note($sformatf("program: %0d of 64 operations were loads in some image", 64 - uncovered));

    // rst_n clears every program word: after it only the lengths are written,
    // so each thread issues 16 loads of slot 0 into byte 0
    pulse_resets(1'b1, 1'b0, 1'b0);
    for (int t = 0; t < 4; t++) begin
      for (int o = 0; o < 16; o++)
        u_fabric.set_op(t, o, LOAD, 3'd0, 3'd0, 8'd0, 6'd0);
      prog_length[t] = 16;
      u_fabric.length[t] = 16;
      cfg(ALL_TILES, CFG_LENGTH + t, 16);
    end
    cam_entry(0, 64'h0, 64'hFFFF_FFFF_FFFF_FF00, 5'd12);
    write_iteration_limit(1);
    start_run(16, 12'h5F0);
    finish_run(1, 1'b0, 20000, 1'b0, 1'b0, 1'b1);
  endtask

  // ===========================================================================
  // Run: reset_core
  // ===========================================================================
  // Short program after a core reset: thread 0 stores, fences and loads back
  // one slot, and only that value is allowed. A stale response taken for the
  // load would carry an old pass number, read as 0 and count as forbidden.
  // The base stays at its reset value, 0, and no entry but 0 is valid.
  task automatic program_after_reset(int limit = 3);
    program_clear();
    op(0, STORE, 3'd2, 3'd0, 8'h5A);
    op(0, FENCE, 3'd0);
    op(0, LOAD, 3'd2, 3'd0);
    write_program();
    cam_entry(0, 64'h5A, 64'hFF, 5'd12);
    write_iteration_limit(limit);
  endtask

  // Store buffering with a trailing store of thread 3 that the fabric answers
  // late, and a per-tile bias of thread 0, so that the tiles drift apart and
  // one core reset lands at a different cycle of the iteration in each tile.
  task automatic program_drifting();
    default_fabric();
    u_fabric.random_order = 1'b1;
    u_fabric.latency_spread = 4;
    u_fabric.slow_thread = 3;
    u_fabric.slow_kind = 2;
    u_fabric.slow_extra = 12;
    u_fabric.check_skew = 1'b0;
    program_store_buffering(1'b1, 1'b0);
    op(3, STORE, 3'd3, 3'd0, 8'h33);
    write_program();
    for (int k = 1; k < 8; k++)
      cfg(k, CFG_BIAS, {12'h0, 4'(2 * k)});
    write_iteration_limit(0);
  endtask

  // Channel outputs across one core reset, with rst_n sampled low at the end
  // of cycle c and high at the end of cycle r. Both are 0 from c + 5 to r + 4,
  // and fab_rsp_ready is 1 from c + 1 to c + 4 and again in r + 5. Outputs
  // are sampled on the falling edge and rst_n on the rising edge.
  task automatic watch_channel_reset();
    int rise = -1;

    do
      @(posedge clk);
    while (rst_n);

    for (int n = 1; rise < 0 || n <= rise + 5; n++) begin
      @(negedge clk);
      if (n >= 5 && (rise < 0 || n < rise + 5)) begin
        if (fab_req_valid !== 8'h00)
          fail($sformatf("fab_req_valid %02x in cycle c + %0d of a core reset", fab_req_valid, n));
        if (fab_rsp_ready !== 8'h00)
          fail($sformatf("fab_rsp_ready %02x in cycle c + %0d of a core reset", fab_rsp_ready, n));
      end else if (fab_rsp_ready !== 8'hFF) begin
        fail($sformatf("fab_rsp_ready %02x in cycle c + %0d, with the channels out of reset",
                       fab_rsp_ready, n));
      end
      @(posedge clk);
      if (rst_n && rise < 0)
        rise = n;
    end
  endtask

  // Full-rate traffic cut by a core reset 20 to 60 cycles after the first
  // request. Each thread alternates loads and stores over 16 operations with
  // zero skew, entry 0 allows every tuple, and the fabric answers 2 cycles
  // after each request with ready held at 1. A short run after the reset
  // shows that no stale word reaches a tile.
  task automatic reset_full_rate(logic [11:0] number);
    longint deadline;
    int     delay;

    default_fabric();
    u_fabric.latency = 2;
    program_clear();
    for (int t = 0; t < 4; t++)
      for (int o = 0; o < 16; o++)
        if (o % 2 == 0)
          op(t, LOAD, 3'(o / 2), 3'(2 * t + o / 8));
        else
          op(t, STORE, 3'(o / 2), 3'd0, 8'(16 * t + o));
    write_program();
    cam_entry(0, 64'h0, 64'h0, 5'd4);
    write_iteration_limit(0);
    start_run(2, number);

    deadline = u_fabric.cycle + 3 * QUIET_CYCLES;
    while (u_fabric.first_request[0] < 0 && u_fabric.cycle < deadline)
      @(posedge clk);
    if (u_fabric.first_request[0] < 0) begin
      fail("no request within the quiet time before the full-rate core reset");
      return;
    end
    delay = $urandom_range(60, 20);
    cycles(delay);
    note($sformatf("core reset %0d cycles into full-rate traffic", delay));

    fork
      pulse_resets(1'b1, 1'b0, 1'b0);
      watch_channel_reset();
    join
    u_score.forget_row(2);

    default_fabric();
    program_after_reset();
    start_run(2, number + 12'h1);
    finish_run(3, 1'b0, 20000, 1'b0, 1'b0, 1'b1);
    for (int k = 0; k < 8; k++)
      if (u_fabric.pending_count(k) != 0)
        fail($sformatf("fabric still holds %0d responses for tile %0d", u_fabric.pending_count(k), k));
  endtask

  task automatic run_reset_core();
    int          span    = 32;
    int          resets  = 0;
    int          limit   = 16;
    int          covered = 0;
    bit          hit     [0:255];
    int          offset;
    int          fresh;
    longint      waited;
    logic [31:0] data;
    logic [31:0] status;
    logic [1:0]  result;
    bit          hist_done;

    if ($value$plusargs("reset_span=%d", span)) ;
    for (int n = 0; n < 256; n++)
      hit[n] = 1'b0;
    power_up();
    default_fabric();
    program_after_reset();
    start_run(1, 12'h101);
    finish_run(3, 1'b0, 20000, 1'b1, 1'b0);

    for (int n = 0; n < 3; n++)
      reset_full_rate(12'(12'h110 + 2 * n));

    while (covered < span && resets < limit) begin
      program_drifting();
      start_run(2, 12'(12'h200 + resets));

      // reset when enough tiles stand at cycles of their iteration not yet
      // covered; the demand drops the longer no such cycle comes
      waited = 0;
      forever begin
        bit seen [0:255];
        @(posedge clk);
        waited++;
        fresh = 0;
        for (int n = 0; n < span; n++)
          seen[n] = 1'b0;
        for (int k = 0; k < 8; k++) begin
          offset = int'(u_fabric.cycle - u_fabric.iter_start[k][u_fabric.cur_iter[k] & 1023]);
          if (u_fabric.cur_iter[k] >= 1 && offset < span && !hit[offset] && !seen[offset]) begin
            seen[offset] = 1'b1;
            fresh++;
          end
        end
        if (fresh > 0 && (fresh >= 4 - waited / 60 || fresh >= span - covered))
          break;
        if (waited > 600)
          break;
      end
      for (int k = 0; k < 8; k++) begin
        offset = int'(u_fabric.cycle - u_fabric.iter_start[k][u_fabric.cur_iter[k] & 1023]);
        if (u_fabric.cur_iter[k] >= 1 && offset < span && !hit[offset]) begin
          hit[offset] = 1'b1;
          covered++;
        end
      end
      resets++;

      // rst_n alone; a histogram read issued inside the reset completes after it
      hist_done = 1'b0;
      fork
        pulse_resets(1'b1, 1'b0, 1'b0);
        watch_channel_reset();
        begin
          cycles(4);
          u_axi.read(REG_HIST + 20'(1 * 128 + 12 * 4), data, result);
          if (result !== OKAY || data !== u_score.hist[1][12])
            fail($sformatf("HIST read across a core reset: %b %0d, expected %0d", result, data,
                           u_score.hist[1][12]));
          hist_done = 1'b1;
        end
      join
      u_score.forget_row(2);

      // access in the first cycle after the reset, then a start inside the quiet time
      read_status(status);
      if (!status[STATUS_ABORTED])
        fail($sformatf("STATUS %08x does not show the aborted run", status));
      default_fabric();
      program_after_reset();
      start_run(2, 12'(12'h300 + resets));
      while (u_fabric.first_request[0] < 0 && u_fabric.cycle < core_release + 3 * QUIET_CYCLES)
        @(posedge clk);
      for (int k = 0; k < 8; k++)
        if (u_fabric.first_request[k] < core_release + QUIET_CYCLES)
          fail($sformatf("tile %0d issued %0d cycles after the core reset, quiet time is %0d", k,
                         u_fabric.first_request[k] - core_release, QUIET_CYCLES));
      finish_run(3, 1'b0, 20000, 1'b0, 1'b0, 1'b1);
      if (!hist_done)
        fail("HIST read issued in the core reset never completed");
      for (int k = 0; k < 8; k++)
        if (u_fabric.pending_count(k) != 0)
          fail($sformatf("fabric still holds %0d responses for tile %0d", u_fabric.pending_count(k), k));
    end
    note($sformatf("core resets: %0d, iteration cycles covered: %0d of %0d", resets, covered, span));
    if (covered < span)
      fail($sformatf("core resets covered %0d of the first %0d cycles of an iteration", covered, span));
    check_row(1, "row 1 after the core resets");
    check_row(2, "row 2 after the core resets");
  endtask

  // ===========================================================================
  // Run: reset_axi
  // ===========================================================================
  task automatic run_reset_axi();
    logic [31:0] status;
    logic [31:0] data;
    logic [1:0]  result;
    int          requests_before;
    int          limit = 40;

    power_up();
    default_fabric();
    program_store_buffering();
    write_bases(1'b0);
    cam_store_buffering();
    write_iteration_limit(limit);
    axi_write(REG_FB_MASK, 32'h0000_00F0);
    start_run(4, 12'h044, 64);
    while (u_fabric.cur_iter[0] < 3)
      @(posedge clk);

    // arst_n alone with a write in flight; traffic goes on
    requests_before = u_fabric.requests_seen[0];
    fork
      begin
        u_axi.write(REG_RUN_NUMBER, 32'h777, 4'hF, result);
      end
      begin
        cycles(3);
        pulse_resets(1'b0, 1'b1, 1'b0);
      end
    join
    if (u_fabric.requests_seen[0] == requests_before && u_fabric.responses_done[0] == 0)
      fail("fabric traffic stopped during the AXI reset");

    // access in the first cycle after the reset
    expect_read(REG_ID, ID_VALUE, "ID after AXI reset");
    expect_read(REG_RUN_NUMBER, 32'h0, "RUN_NUMBER after AXI reset", 32'hFFF);
    expect_read(REG_TEST, 32'h0, "TEST after AXI reset", 32'h3F);
    expect_read(REG_DRAIN_INTERVAL, 32'h0, "DRAIN_INTERVAL after AXI reset", 32'hFFFF);
    expect_read(REG_FB_MASK, 32'h0, "FB_MASK after AXI reset");
    read_status(status);
    if (status[15:14] != 2'd0)
      fail($sformatf("generation %0d after AXI reset", status[15:14]));

    // the running test continues to its end and its final drain
    do begin
      cycles(32);
      read_status(status);
    end while (status[7:0] != 8'h00 || status[STATUS_RUNNING] || status[STATUS_DRAIN]);
    for (int k = 0; k < 8; k++) begin
      u_fabric.check_complete(k, limit);
      for (int i = 0; i < limit; i++)
        u_score.count(k, u_fabric.tuple_seen[k][i]);
      drop_base[k] = u_fabric.dropped_total[k];
    end
    u_score.finish_run(4);
    check_row(4, "row 4 of the run across the AXI reset");

    // a new run after the AXI reset
    start_run(6, 12'h066);
    finish_run(limit);

    // AXI resets from START + 512 to 515, across the beats of indices 32 to
    // 34 of a periodic drain
    for (int offset = 512; offset < 516; offset++)
      tile_totals_case(offset);
  endtask

  // Message passing: thread 0 stores slot 0 and then slot 1, thread 1 loads
  // them back in the other order. Seeing slot 1 without slot 0 is forbidden.
  task automatic program_message_passing(int limit);
    program_clear();
    op(0, STORE, 3'd0, 3'd0, 8'h11);
    op(0, STORE, 3'd1, 3'd0, 8'h22);
    op(1, LOAD, 3'd1, 3'd0);
    op(1, LOAD, 3'd0, 3'd1);
    write_program();
    cam_entry(0, 64'h0000, 64'hFFFF, 5'd1);
    cam_entry(1, 64'h1100, 64'hFFFF, 5'd2);
    cam_entry(2, 64'h1122, 64'hFFFF, 5'd3);
    write_iteration_limit(limit);
  endtask

  // The AXI reset clears the TILE_ totals while the drain in progress goes on,
  // so afterwards each total holds part of its run's figure: TILE_DROP 0,
  // since the fabric drops nothing, and TILE_ITER and TILE_SLIP at most the
  // run's. A reset that ends between the beats of index 32 and 34 of one
  // drain reaches the hazard (START + 513 and 514 here). A later run without
  // a reset must then read exact totals on every tile.
  task automatic tile_totals_case(int reset_offset);
    int          limit        = 57;
    int          test         = 9;
    longint      start_cycle;
    logic [31:0] status;
    logic [31:0] totals [3];

    power_up();
    default_fabric();
    u_fabric.latency = 6;
    program_message_passing(limit);
    axi_write(REG_TEST, test);
    axi_write(REG_CONTROL, CMD_CLEAR);
    u_score.clear_row(test);
    start_run(test, 12'h099, 8);

    // The first request reaches the fabric 8 cycles after the START is
    // issued: 2 to the tiles, 4 in the tile and 2 in the spine.
    while (u_fabric.first_request[0] < 0)
      @(negedge clk);
    start_cycle = u_fabric.first_request[0] - 8;
    while (u_fabric.cycle < start_cycle + reset_offset - 2)
      @(negedge clk);
    pulse_resets(1'b0, 1'b1, 1'b0);
    wait_done(20000, status);

    for (int f = 0; f < 3; f++)
      axi_read(REG_TILE_ITER + 20'(4 * f), totals[f]);
    note($sformatf("tile 0 totals after the AXI reset at START + %0d: %0d %0d %0d", reset_offset,
                   totals[0], totals[1], totals[2]));
    if (totals[1] != u_fabric.dropped_total[0] - drop_base[0])
      fail($sformatf("TILE_DROP[0] = %0d after the AXI reset, expected %0d", totals[1],
                     u_fabric.dropped_total[0] - drop_base[0]));
    if (totals[0] > limit)
      fail($sformatf("TILE_ITER[0] = %0d after the AXI reset, more than the run's %0d", totals[0], limit));
    if (u_fabric.slips_known(0) && longint'(totals[2]) > u_fabric.slips_expected[0])
      fail($sformatf("TILE_SLIP[0] = %0d after the AXI reset, more than the run's %0d", totals[2],
                     u_fabric.slips_expected[0]));

    for (int k = 0; k < 8; k++) begin
      u_fabric.check_complete(k, limit);
      for (int i = 0; i < limit; i++)
        u_score.count(k, u_fabric.tuple_seen[k][i]);
      drop_base[k] = u_fabric.dropped_total[k];
    end
    u_score.finish_run(test);
    check_row(test, "row 9 of the run across the AXI reset");

    // later runs read exact totals
    start_run(10, 12'h0A0, 8);
    finish_run(limit);
  endtask

  // ===========================================================================
  // Run: reset_all
  // ===========================================================================
  // Each case asserts resets while a CONFIG write crosses into the core, then
  // checks an access in the first cycle after and a short run. Mode 0 is all
  // three resets together, 1 rst_n alone, 2 arst_n alone, and trst_n alone is
  // placed inside the quiet time of mode 0, where it costs no run of its own.
  task automatic reset_case(int mode, int offset);
    bit          core = (mode == 0 || mode == 1);
    bit          axi  = (mode == 0 || mode == 2);
    bit          tap  = (mode == 0);
    logic [1:0]  result;
    logic [7:0]  dr;
    int          limit = 3;

    fork
      u_axi.write(REG_CONFIG + 20'(ALL_TILES << 14) + 20'(CFG_ITER << 2), limit, 4'hF, result);
      begin
        cycles(offset);
        pulse_resets(core, axi, tap);
      end
    join
    if (!axi && result !== OKAY)
      fail($sformatf("CONFIG write across reset mode %0d offset %0d: response %b", mode, offset, result));

    expect_read(REG_ID, ID_VALUE, $sformatf("ID after reset mode %0d offset %0d", mode, offset));
    if (core)
      program_after_reset(limit);
    else
      write_iteration_limit(limit);
    start_run(13, 12'(12'h400 + mode * 32 + offset));

    if (tap) begin
      u_tap.scan(8'h00, 1'b1, dr);
      if (dr !== 8'h00)
        fail($sformatf("TAP register captures %02x after all resets", dr));
      fork
        u_axi.write(REG_CONFIG + 20'(ALL_TILES << 14) + 20'(CFG_ITER << 2), limit, 4'hF, result);
        begin
          cycles(offset);
          pulse_resets(1'b0, 1'b0, 1'b1);
        end
      join
      if (result !== OKAY)
        fail($sformatf("CONFIG write across trst_n at offset %0d: response %b", offset, result));
      u_tap.scan(8'h00, 1'b1, dr);
      if (dr !== 8'h00)
        fail($sformatf("TAP register captures %02x after trst_n", dr));
    end
    finish_run(limit, 1'b0, 20000, 1'b0, 1'b0, 1'b1);
  endtask

  task automatic run_reset_all();
    int span = 12;
    if ($value$plusargs("reset_span=%d", span)) ;

    // random start: resets land in the middle of random traffic
    power_up();
    default_fabric();
    u_fabric.random_order = 1'b1;
    u_fabric.latency_spread = 20;
    program_store_buffering();
    write_bases(1'b1);
    cam_store_buffering();
    write_iteration_limit(0);
    start_run(12, 12'h3FF, 40);
    cycles(300 + $urandom_range(200));
    pulse_resets(1'b1, 1'b1, 1'b1);
    u_score.forget_row(12);
    default_fabric();
    program_after_reset();
    start_run(13, 12'h3FE);
    finish_run(3, 1'b0, 20000);

    for (int offset = 0; offset < span; offset++)
      for (int mode = 0; mode < 3; mode++)
        reset_case(mode, offset);
  endtask

  // ===========================================================================
  // Runs: mbist and mbist_fail
  // ===========================================================================
  task automatic mbist_start(output logic [7:0] dr);
    u_tap.scan(8'h00, 1'b1, dr);
    u_tap.scan(8'h01, 1'b1, dr);
  endtask

  task automatic mbist_wait(output logic [7:0] dr);
    longint deadline = cycle + 60000;
    do begin
      cycles(500);
      u_tap.scan(8'h01, 1'b0, dr);
      if (!dr[0] && !dr[1])
        fail($sformatf("TAP register %02x shows MBIST neither running nor done", dr));
    end while (!dr[0] && cycle < deadline);
    if (!dr[0])
      fail($sformatf("MBIST not done, TAP register %02x", dr));
  endtask

  // TCK edges of the last Update-DR and Capture-DR
  int tck_edges    = 0;
  int update_edge  = 0;
  int capture_edge = 0;

  always @(posedge tck) begin
    tck_edges++;
    if (tap_sel && tap_update)
      update_edge = tck_edges;
    if (tap_sel && tap_capture)
      capture_edge = tck_edges;
  end

  // A capture shows done only with the flags of the MBIST that set it
  function automatic void check_snapshot(logic [7:0] dr, logic [3:0] flags, string what);
    if (dr[0] && dr !== {flags, 4'b0001})
      fail($sformatf("%s: TAP register %02x, expected done with fail bits %04b", what, dr, flags));
    if (!dr[0] && dr[7:2] !== 6'b0)
      fail($sformatf("%s: TAP register %02x shows fail bits without done", what, dr));
  endfunction

  // Captures right after a retest request and after a core reset, with SRAM
  // 2 failing. The driver's scan returns on the falling edge after Update-DR,
  // so a scan called at once captures two rising edges after the update,
  // through Select-DR-Scan alone.
  task automatic mbist_fail_recapture(logic [3:0] flags);
    logic [7:0] dr;

    // retest
    mbist_start(dr);
    u_tap.scan(8'h01, 1'b0, dr);
    if (capture_edge - update_edge != 2)
      fail($sformatf("capture %0d TCK edges after the update, expected 2", capture_edge - update_edge));
    note($sformatf("capture right after the retest request, TAP register %02x", dr));
    check_snapshot(dr, flags, "capture right after a retest request");
    mbist_wait(dr);
    check_snapshot(dr, flags, "retest result");
    if (!dr[0])
      return;

    // core reset
    pulse_resets(1'b1, 1'b0, 1'b0);
    u_tap.scan(8'h01, 1'b0, dr);
    note($sformatf("first capture after a core reset, TAP register %02x", dr));
    check_snapshot(dr, flags, "first capture after a core reset");
    u_tap.scan(8'h01, 1'b0, dr);
    if (dr !== 8'h00)
      fail($sformatf("second capture after a core reset gives %02x, expected 00", dr));
  endtask

  task automatic run_mbist(bit expect_fail);
    logic [7:0]  dr;
    logic [31:0] status;
    logic [31:0] data;
    logic [1:0]  result;
    int          stuck_bank = 2;
    bit          read_done;

    if ($value$plusargs("sram_stuck_bank=%d", stuck_bank)) ;
    power_up();
    default_fabric();
    program_store_buffering();
    write_bases(1'b0);
    cam_store_buffering();
    write_iteration_limit(8);
    if (!expect_fail) begin
      start_run(9, 12'h099);
      finish_run(8);
    end

    // trst_n held low with TCK stopped keeps MBIST off
    u_tap.running = 1'b0;
    @(negedge clk);
    trst_n = 1'b0;
    for (int n = 0; n < 3; n++) begin
      cycles(400);
      read_status(status);
      if (status[STATUS_MBIST])
        fail("MBIST active with trst_n low and TCK stopped");
    end
    trst_n = 1'b1;
    u_tap.running = 1'b1;
    cycles(100);
    read_status(status);
    if (status[STATUS_MBIST])
      fail("MBIST active after trst_n without a request");
    if (!expect_fail)
      check_row(9, "row 9 before MBIST");

    // MBIST through the TAP user register; a histogram read waits for it
    mbist_start(dr);
    if (dr[0])
      fail($sformatf("TAP register shows done %02x before MBIST", dr));
    read_status(status);
    if (!status[STATUS_MBIST])
      fail($sformatf("STATUS %08x does not show MBIST active", status));
    read_done = 1'b0;
    fork
      begin
        u_axi.read(REG_HIST + 20'(9 * 128), data, result);
        if (!expect_fail && (result !== OKAY || data !== 32'h0))
          fail($sformatf("HIST read during MBIST gives %b %0d, expected 0", result, data));
        read_done = 1'b1;
      end
      mbist_wait(dr);
    join
    if (dr[7:4] !== (expect_fail ? 4'(1 << stuck_bank) : 4'h0))
      fail($sformatf("MBIST fail bits %04b", dr[7:4]));
    if (dr[1])
      fail("MBIST still running with done set");
    note($sformatf("MBIST done, TAP register %02x", dr));
    if (expect_fail) begin
      mbist_fail_recapture(4'(1 << stuck_bank));
      return;
    end

    u_score.clear_all();
    check_row(9, "row 9 after MBIST");
    check_row(0, "row 0 after MBIST");
    check_row(63, "row 63 after MBIST");

    // the request bit held across a core reset starts nothing
    pulse_resets(1'b1, 1'b0, 1'b0);
    for (int n = 0; n < 4; n++) begin
      cycles(100);
      read_status(status);
      if (status[STATUS_MBIST])
        fail("MBIST started again by a core reset");
    end

    // a second MBIST by writing 0 then 1, then a run
    mbist_start(dr);
    mbist_wait(dr);
    if (dr[7:4] !== 4'h0)
      fail($sformatf("second MBIST fail bits %04b", dr[7:4]));

    // trst_n with TCK stopped after done: the first capture shows MBIST idle
    u_tap.running = 1'b0;
    pulse_resets(1'b0, 1'b0, 1'b1);
    cycles(4);
    u_tap.running = 1'b1;
    u_tap.scan(8'h00, 1'b0, dr);
    if (dr !== 8'h00)
      fail($sformatf("first capture after trst_n with TCK stopped gives %02x, expected 00", dr));
    program_after_reset();
    start_run(20, 12'h120);
    finish_run(3);
    check_row(9, "row 9 after the second MBIST");

    // trst_n clears the update register, so a 1 written after it requests MBIST
    pulse_resets(1'b0, 1'b0, 1'b1);
    u_tap.scan(8'h01, 1'b1, dr);
    cycles(40);
    read_status(status);
    if (!status[STATUS_MBIST])
      fail($sformatf("STATUS %08x: a 1 written after trst_n did not start MBIST", status));
  endtask

  // ===========================================================================
  // Sequencer
  // ===========================================================================
  function automatic void finish();
    errors += u_fabric.errors + u_axi.errors;
    $display("tb_jlte: %0d cycles", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  initial begin
    if ($value$plusargs("test=%s", test_name)) ;
    if ($value$plusargs("seed=%d", seed)) ;
    if ($value$plusargs("max_cycles=%d", max_cycles)) ;
    void'($urandom(seed));
    $display("tb_jlte: test %s, seed %0d, clock %0.3f ns", test_name, seed, period_ns);

    // Each run's task stands in a fork of its own, which Verilator builds as
    // a function of its own. Called straight from this block, every task was
    // copied into one function of 189,000 lines, which took the compiler
    // more than 25 minutes on one core.
    case (test_name)
      "classify":    fork run_classify(); join
      "throughput":  fork run_throughput(); join
      "virus":       fork run_virus(); join
      "ordering":    fork run_ordering(); join
      "histogram":   fork run_histogram(); join
      "stale":       fork run_stale(); join
      "reset_core":  fork run_reset_core(); join
      "reset_axi":   fork run_reset_axi(); join
      "reset_all":   fork run_reset_all(); join
      "mbist":       fork run_mbist(1'b0); join
      "mbist_fail":  fork run_mbist(1'b1); join
      "program":     fork run_program(); join
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    cycles(20);
    finish();
  end

endmodule
