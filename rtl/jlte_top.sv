// -----------------------------------------------------------------------------
// jlte_top.sv  Jonkoping-LTE top: eight tiles, spine, histogram, AXI, TAP
// -----------------------------------------------------------------------------

module jlte_top
  import jlte_top_pkg::*;
(
  input  logic          clk,
  input  logic          tck,
  input  logic          rst_n,
  input  logic          arst_n,
  // trst_n clears the TAP register asynchronously and also enters the reset
  // synchronizer that holds MBIST.
  // verilator lint_off SYNCASYNCNET
  input  logic          trst_n,
  // verilator lint_on SYNCASYNCNET
  output logic          aclk_phase,

  // Fabric channels
  output logic [7:0]    fab_req_valid,
  input  logic [7:0]    fab_req_ready,
  output logic [1023:0] fab_req_data,
  input  logic [7:0]    fab_rsp_valid,
  output logic [7:0]    fab_rsp_ready,
  input  logic [575:0]  fab_rsp_data,

  // AXI4-Lite, aclk
  input  logic          axi_awvalid,
  output logic          axi_awready,
  input  logic [19:0]   axi_awaddr,
  input  logic [2:0]    axi_awprot,
  input  logic          axi_wvalid,
  output logic          axi_wready,
  input  logic [31:0]   axi_wdata,
  input  logic [3:0]    axi_wstrb,
  output logic          axi_bvalid,
  input  logic          axi_bready,
  output logic [1:0]    axi_bresp,
  input  logic          axi_arvalid,
  output logic          axi_arready,
  input  logic [19:0]   axi_araddr,
  input  logic [2:0]    axi_arprot,
  output logic          axi_rvalid,
  input  logic          axi_rready,
  output logic [31:0]   axi_rdata,
  output logic [1:0]    axi_rresp,

  // TAP user data register, tck
  input  logic          tap_sel,
  input  logic          tap_capture,
  input  logic          tap_shift,
  input  logic          tap_update,
  input  logic          tap_tdi,
  output logic          tap_tdo,

  // Scan
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

  // ---------------------------------------------------------------------------
  // Signals
  // ---------------------------------------------------------------------------

  // Clocks and resets
  logic                         aclk;
  logic [TILES-1:0]             tile_rst_n;
  logic                         tile_rst_next_n;
  logic                         core_rst_n;
  logic                         mbist_rst_n;
  logic                         axi_rst_n;
  logic                         divider_hold;

  // Spine buses
  logic                         cfg_valid;
  logic                         cfg_all;
  logic [2:0]                   cfg_tile;
  logic [11:0]                  cfg_addr;
  logic [31:0]                  cfg_data;
  logic                         drn_req;
  logic [5:0]                   drn_index;

  // Spine, per tile
  logic [TILES-1:0]             spine_req_valid;
  logic [TILES-1:0]             spine_req_ready;
  spine_request_t [TILES-1:0]   spine_req_data;
  logic [TILES-1:0]             spine_rsp_valid;
  spine_response_t [TILES-1:0]  spine_rsp_data;
  logic [TILES-1:0][31:0]       tile_drn_data;
  logic [TILES-1:0]             tile_busy;
  logic [TILES-1:0]             tile_forbidden;

  // Tile pins
  logic [TILES-1:0]             tile_cfg_valid;
  logic [TILES-1:0]             tile_cfg_all;
  logic [TILES-1:0][2:0]        tile_cfg_tile;
  logic [TILES-1:0][11:0]       tile_cfg_addr;
  logic [TILES-1:0][31:0]       tile_cfg_data;
  logic [TILES-1:0]             tile_freq_valid;
  logic [TILES-1:0]             tile_freq_ready;
  logic [TILES-1:0][127:0]      tile_freq_data;
  logic [TILES-1:0]             tile_frsp_valid;
  logic [TILES-1:0][71:0]       tile_frsp_data;
  logic [TILES-1:0]             tile_drn_req;
  logic [TILES-1:0][5:0]        tile_drn_index;
  logic [TILES-1:0][31:0]       tile_drn_out_data;
  logic [TILES-1:0]             tile_sts_busy;
  logic [TILES-1:0]             tile_sts_forbidden;
  logic [TILES:0][7:0]          scan_chain;

  // Tile outputs that the top does not use. frsp_ready is 1 in every cycle
  // out of reset, drn_valid follows each drain request after a fixed
  // latency, and the testbench reads the status outputs at the tile.
  logic [TILES-1:0]             unused_frsp_ready;
  logic [TILES-1:0]             unused_drn_valid;
  logic [TILES-1:0]             unused_sts_dropped;
  logic [TILES-1:0][15:0]       unused_sts_iteration;
  logic [9:0]                   unused_inputs;

  // AXI side
  logic                         access_req;
  logic                         access_write;
  logic                         access_strobe;
  logic [17:0]                  access_addr;
  logic [31:0]                  access_wdata;
  logic                         access_ack;
  logic                         access_error;
  logic [31:0]                  access_rdata;
  logic                         command_req;
  logic                         command_write;
  logic [15:0]                  command_addr;
  logic [31:0]                  command_data;
  logic                         command_ack;
  logic [31:0]                  command_rdata;
  logic                         start_pending;
  logic [5:0]                   start_test;
  logic [11:0]                  start_run_number;
  logic [1:0]                   generation;
  logic                         stop_request;
  logic                         clear_pending;
  logic [5:0]                   clear_test;
  logic [15:0]                  drain_interval;
  logic                         feedback_enable;
  logic [31:0]                  feedback_mask;
  logic [15:0]                  bias_value;

  // Core control
  logic                         config_req;
  logic                         config_all;
  logic [2:0]                   config_tile;
  logic [11:0]                  config_addr;
  logic [31:0]                  config_data;
  logic                         config_grant;
  logic                         run_valid;
  logic [31:0]                  run_data;
  logic                         running;
  logic                         run_active;
  logic                         start_issued;
  logic                         run_finished;
  logic                         drain_req;
  logic                         drain_first;
  logic                         drain_feedback;
  logic [5:0]                   drain_test;
  logic                         drain_grant;
  logic                         drain_done;
  logic                         drain_active;
  logic                         clear_started;
  logic                         clear_finished;
  logic                         read_req;
  logic [5:0]                   read_test;
  logic [4:0]                   read_bin;
  logic                         read_done;
  logic [31:0]                  read_data;
  logic                         histogram_idle;
  logic [2:0]                   total_tile;
  logic [1:0]                   total_field;
  logic [31:0]                  total_data;

  // Feedback
  logic                         feedback_valid;
  logic [3:0]                   feedback_pair;
  logic [63:0]                  feedback_word;
  logic [4:0]                   bias_bin;
  logic                         bias_req;
  logic [15:0]                  bias_data;
  logic                         bias_grant;
  logic [4:0]                   last_bin;
  logic                         last_valid;

  // SRAMs and MBIST
  logic [BANKS-1:0]             sram_ce;
  logic [BANKS-1:0]             sram_we;
  logic [BANKS-1:0][7:0]        sram_addr;
  logic [63:0]                  sram_wdata;
  logic [BANKS-1:0][63:0]       sram_rdata;
  logic                         mbist_request;
  logic                         mbist_pending;
  logic                         mbist_grant;
  logic                         mbist_active;
  logic                         mbist_done;
  logic [BANKS-1:0]             mbist_fail;
  logic                         mbist_select;
  logic                         mbist_ce;
  logic                         mbist_we;
  logic [7:0]                   mbist_addr;
  logic                         mbist_wbit;

  // Protection bits and byte offsets are ignored
  assign unused_inputs = {axi_awprot, axi_arprot, axi_awaddr[1:0], axi_araddr[1:0]};

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  jlte_reset u_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .arst_n          (arst_n),
    .trst_n          (trst_n),
    .aclk_phase      (aclk_phase),
    .tile_rst_n      (tile_rst_n),
    .tile_rst_next_n (tile_rst_next_n),
    .core_rst_n      (core_rst_n),
    .mbist_rst_n     (mbist_rst_n),
    .axi_rst_n       (axi_rst_n),
    .divider_hold    (divider_hold)
  );

  jlte_clkdiv u_clkdiv (
    .clk            (clk),
    .hold_request   (divider_hold),
    .axi_handshakes ({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid}),
    .test_mode      (test_mode),
    .aclk           (aclk),
    .aclk_phase     (aclk_phase)
  );

  // ---------------------------------------------------------------------------
  // AXI slave and registers
  // ---------------------------------------------------------------------------

  jlte_axi_slave u_axi_slave (
    .aclk          (aclk),
    .rst_n         (axi_rst_n),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr[19:2]),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr[19:2]),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .access_req    (access_req),
    .access_write  (access_write),
    .access_strobe (access_strobe),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_ack    (access_ack),
    .access_error  (access_error),
    .access_rdata  (access_rdata)
  );

  jlte_regs u_regs (
    .aclk             (aclk),
    .rst_n            (axi_rst_n),
    .test_mode        (test_mode),
    .access_req       (access_req),
    .access_write     (access_write),
    .access_strobe    (access_strobe),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata),
    .access_ack       (access_ack),
    .access_error     (access_error),
    .access_rdata     (access_rdata),
    .command_req      (command_req),
    .command_write    (command_write),
    .command_addr     (command_addr),
    .command_data     (command_data),
    .command_ack      (command_ack),
    .command_rdata    (command_rdata),
    .start_pending    (start_pending),
    .start_test       (start_test),
    .start_run_number (start_run_number),
    .generation       (generation),
    .stop_request     (stop_request),
    .clear_pending    (clear_pending),
    .clear_test       (clear_test),
    .core_rst_n       (core_rst_n),
    .start_issued     (start_issued),
    .run_finished     (run_finished),
    .clear_started    (clear_started),
    .clear_finished   (clear_finished),
    .drain_interval   (drain_interval),
    .feedback_enable  (feedback_enable),
    .feedback_mask    (feedback_mask),
    .bias_bin         (bias_bin),
    .bias_value       (bias_value),
    .tile_busy        (tile_busy),
    .tile_forbidden   (tile_forbidden),
    .running          (running),
    .drain_active     (drain_active),
    .mbist_active     (mbist_active),
    .last_bin         (last_bin),
    .last_valid       (last_valid),
    .total_tile       (total_tile),
    .total_field      (total_field),
    .total_data       (total_data)
  );

  // ---------------------------------------------------------------------------
  // Core control
  // ---------------------------------------------------------------------------

  jlte_command u_command (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .command_req   (command_req),
    .command_write (command_write),
    .command_addr  (command_addr),
    .command_data  (command_data),
    .command_ack   (command_ack),
    .command_rdata (command_rdata),
    .config_req    (config_req),
    .config_all    (config_all),
    .config_tile   (config_tile),
    .config_addr   (config_addr),
    .config_data   (config_data),
    .config_grant  (config_grant),
    .read_req      (read_req),
    .read_test     (read_test),
    .read_bin      (read_bin),
    .read_done     (read_done),
    .read_data     (read_data)
  );

  jlte_run_control u_run_control (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .aclk_phase       (aclk_phase),
    .axi_ready        (axi_rst_n),
    .start_pending    (start_pending),
    .start_test       (start_test),
    .start_run_number (start_run_number),
    .generation       (generation),
    .stop_request     (stop_request),
    .clear_pending    (clear_pending),
    .drain_interval   (drain_interval),
    .feedback_enable  (feedback_enable),
    .tile_busy        (tile_busy),
    .histogram_idle   (histogram_idle),
    .mbist_busy       (mbist_pending || mbist_active),
    .run_valid        (run_valid),
    .run_data         (run_data),
    .drain_req        (drain_req),
    .drain_first      (drain_first),
    .drain_feedback   (drain_feedback),
    .drain_test       (drain_test),
    .drain_grant      (drain_grant),
    .drain_done       (drain_done),
    .running          (running),
    .run_active       (run_active),
    .start_issued     (start_issued),
    .run_finished     (run_finished)
  );

  jlte_broadcast u_broadcast (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .run_valid    (run_valid),
    .run_data     (run_data),
    .bias_req     (bias_req),
    .bias_data    (bias_data),
    .bias_grant   (bias_grant),
    .config_req   (config_req),
    .config_all   (config_all),
    .config_tile  (config_tile),
    .config_addr  (config_addr),
    .config_data  (config_data),
    .config_grant (config_grant),
    .cfg_valid    (cfg_valid),
    .cfg_all      (cfg_all),
    .cfg_tile     (cfg_tile),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data)
  );

  // ---------------------------------------------------------------------------
  // Histogram and feedback
  // ---------------------------------------------------------------------------

  jlte_histogram u_histogram (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .axi_rst_n      (axi_rst_n),
    .test_mode      (test_mode),
    .drain_req      (drain_req),
    .drain_first    (drain_first),
    .drain_feedback (drain_feedback),
    .drain_test     (drain_test),
    .drain_grant    (drain_grant),
    .drain_done     (drain_done),
    .drain_active   (drain_active),
    .clear_pending  (clear_pending),
    .clear_test     (clear_test),
    .clear_started  (clear_started),
    .clear_finished (clear_finished),
    .read_req       (read_req),
    .read_test      (read_test),
    .read_bin       (read_bin),
    .read_done      (read_done),
    .read_data      (read_data),
    .run_active     (run_active),
    .mbist_pending  (mbist_pending),
    .mbist_active   (mbist_active),
    .mbist_grant    (mbist_grant),
    .idle           (histogram_idle),
    .drn_req        (drn_req),
    .drn_index      (drn_index),
    .tile_drn_data  (tile_drn_data),
    .feedback_valid (feedback_valid),
    .feedback_pair  (feedback_pair),
    .feedback_word  (feedback_word),
    .total_tile     (total_tile),
    .total_field    (total_field),
    .total_data     (total_data),
    .sram_ce        (sram_ce),
    .sram_we        (sram_we),
    .sram_addr      (sram_addr),
    .sram_wdata     (sram_wdata),
    .sram_rdata     (sram_rdata)
  );

  jlte_feedback u_feedback (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .axi_rst_n  (axi_rst_n),
    .word_valid (feedback_valid),
    .word_pair  (feedback_pair),
    .word       (feedback_word),
    .mask       (feedback_mask),
    .bias_bin   (bias_bin),
    .bias_value (bias_value),
    .bias_req   (bias_req),
    .bias_data  (bias_data),
    .bias_grant (bias_grant),
    .last_bin   (last_bin),
    .last_valid (last_valid)
  );

  // ---------------------------------------------------------------------------
  // SRAM banks
  // ---------------------------------------------------------------------------

  jlte_sram u_sram0 (
    .clk          (clk),
    .mbist_select (mbist_select),
    .mbist_ce     (mbist_ce),
    .mbist_we     (mbist_we),
    .mbist_addr   (mbist_addr),
    .mbist_wbit   (mbist_wbit),
    .ce           (sram_ce[0]),
    .we           (sram_we[0]),
    .addr         (sram_addr[0]),
    .wdata        (sram_wdata),
    .rdata        (sram_rdata[0])
  );

  jlte_sram u_sram1 (
    .clk          (clk),
    .mbist_select (mbist_select),
    .mbist_ce     (mbist_ce),
    .mbist_we     (mbist_we),
    .mbist_addr   (mbist_addr),
    .mbist_wbit   (mbist_wbit),
    .ce           (sram_ce[1]),
    .we           (sram_we[1]),
    .addr         (sram_addr[1]),
    .wdata        (sram_wdata),
    .rdata        (sram_rdata[1])
  );

  jlte_sram u_sram2 (
    .clk          (clk),
    .mbist_select (mbist_select),
    .mbist_ce     (mbist_ce),
    .mbist_we     (mbist_we),
    .mbist_addr   (mbist_addr),
    .mbist_wbit   (mbist_wbit),
    .ce           (sram_ce[2]),
    .we           (sram_we[2]),
    .addr         (sram_addr[2]),
    .wdata        (sram_wdata),
    .rdata        (sram_rdata[2])
  );

  jlte_sram u_sram3 (
    .clk          (clk),
    .mbist_select (mbist_select),
    .mbist_ce     (mbist_ce),
    .mbist_we     (mbist_we),
    .mbist_addr   (mbist_addr),
    .mbist_wbit   (mbist_wbit),
    .ce           (sram_ce[3]),
    .we           (sram_we[3]),
    .addr         (sram_addr[3]),
    .wdata        (sram_wdata),
    .rdata        (sram_rdata[3])
  );

  // ---------------------------------------------------------------------------
  // MBIST and TAP user data register
  // ---------------------------------------------------------------------------

  jlte_mbist u_mbist (
    .clk         (clk),
    .rst_n       (mbist_rst_n),
    .run_request (mbist_request),
    .pending     (mbist_pending),
    .grant       (mbist_grant),
    .active      (mbist_active),
    .done        (mbist_done),
    .fail        (mbist_fail),
    .sram_select (mbist_select),
    .sram_ce     (mbist_ce),
    .sram_we     (mbist_we),
    .sram_addr   (mbist_addr),
    .sram_wbit   (mbist_wbit),
    .sram_rdata  (sram_rdata)
  );

  jlte_tap_dr u_tap_dr (
    .tck          (tck),
    .trst_n       (trst_n),
    .tap_sel      (tap_sel),
    .tap_capture  (tap_capture),
    .tap_shift    (tap_shift),
    .tap_update   (tap_update),
    .tap_tdi      (tap_tdi),
    .tap_tdo      (tap_tdo),
    .mbist_active (mbist_active),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail),
    .run_request  (mbist_request)
  );

  // ---------------------------------------------------------------------------
  // Scan chains, stitched by the flow
  // ---------------------------------------------------------------------------

  // The tiles are linked along the bottom row from west to east and back
  // along the top row from east to west (0, 1, 2, 3, 7, 6, 5, 4), so that no
  // link crosses the die.
  assign scan_chain[0] = scan_in;
  assign scan_out      = scan_chain[TILES];

  // ---------------------------------------------------------------------------
  // Tile 0
  // ---------------------------------------------------------------------------

  jlte_attach u_attach0 (
    .clk             (clk),
    .rst_n           (tile_rst_n[0]),
    .test_mode       (test_mode),
    .spine_cfg_valid (cfg_valid),
    .spine_cfg_all   (cfg_all),
    .spine_cfg_tile  (cfg_tile),
    .spine_cfg_addr  (cfg_addr),
    .spine_cfg_data  (cfg_data),
    .spine_req_valid (spine_req_valid[0]),
    .spine_req_ready (spine_req_ready[0]),
    .spine_req_data  (spine_req_data[0]),
    .spine_rsp_valid (spine_rsp_valid[0]),
    .spine_rsp_data  (spine_rsp_data[0]),
    .spine_drn_req   (drn_req),
    .spine_drn_index (drn_index),
    .spine_drn_data  (tile_drn_data[0]),
    .spine_busy      (tile_busy[0]),
    .spine_forbidden (tile_forbidden[0]),
    .cfg_valid       (tile_cfg_valid[0]),
    .cfg_all         (tile_cfg_all[0]),
    .cfg_tile        (tile_cfg_tile[0]),
    .cfg_addr        (tile_cfg_addr[0]),
    .cfg_data        (tile_cfg_data[0]),
    .freq_valid      (tile_freq_valid[0]),
    .freq_ready      (tile_freq_ready[0]),
    .freq_data       (tile_freq_data[0]),
    .frsp_valid      (tile_frsp_valid[0]),
    .frsp_data       (tile_frsp_data[0]),
    .drn_req         (tile_drn_req[0]),
    .drn_index       (tile_drn_index[0]),
    .drn_data        (tile_drn_out_data[0]),
    .sts_busy        (tile_sts_busy[0]),
    .sts_forbidden   (tile_sts_forbidden[0])
  );

  jlte_tile u_tile0 (
    .clk           (clk),
    .rst_n         (tile_rst_n[0]),
    .tile_id       (3'd0),
    .cfg_valid     (tile_cfg_valid[0]),
    .cfg_all       (tile_cfg_all[0]),
    .cfg_tile      (tile_cfg_tile[0]),
    .cfg_addr      (tile_cfg_addr[0]),
    .cfg_data      (tile_cfg_data[0]),
    .freq_valid    (tile_freq_valid[0]),
    .freq_ready    (tile_freq_ready[0]),
    .freq_data     (tile_freq_data[0]),
    .frsp_valid    (tile_frsp_valid[0]),
    .frsp_ready    (unused_frsp_ready[0]),
    .frsp_data     (tile_frsp_data[0]),
    .drn_req       (tile_drn_req[0]),
    .drn_index     (tile_drn_index[0]),
    .drn_valid     (unused_drn_valid[0]),
    .drn_data      (tile_drn_out_data[0]),
    .sts_busy      (tile_sts_busy[0]),
    .sts_forbidden (tile_sts_forbidden[0]),
    .sts_dropped   (unused_sts_dropped[0]),
    .sts_iteration (unused_sts_iteration[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_chain[0]),
    .scan_out      (scan_chain[1])
  );

  jlte_fabport u_fabport0 (
    .clk           (clk),
    .rst_n         (tile_rst_n[0]),
    .rst_next_n    (tile_rst_next_n),
    .test_mode     (test_mode),
    .up_valid      (spine_req_valid[0]),
    .up_ready      (spine_req_ready[0]),
    .up_data       (spine_req_data[0]),
    .down_valid    (spine_rsp_valid[0]),
    .down_data     (spine_rsp_data[0]),
    .fab_req_valid (fab_req_valid[0]),
    .fab_req_ready (fab_req_ready[0]),
    .fab_req_data  (fab_req_data[127:0]),
    .fab_rsp_valid (fab_rsp_valid[0]),
    .fab_rsp_ready (fab_rsp_ready[0]),
    .fab_rsp_data  (fab_rsp_data[71:0])
  );

  // ---------------------------------------------------------------------------
  // Tile 1
  // ---------------------------------------------------------------------------

  jlte_attach u_attach1 (
    .clk             (clk),
    .rst_n           (tile_rst_n[1]),
    .test_mode       (test_mode),
    .spine_cfg_valid (cfg_valid),
    .spine_cfg_all   (cfg_all),
    .spine_cfg_tile  (cfg_tile),
    .spine_cfg_addr  (cfg_addr),
    .spine_cfg_data  (cfg_data),
    .spine_req_valid (spine_req_valid[1]),
    .spine_req_ready (spine_req_ready[1]),
    .spine_req_data  (spine_req_data[1]),
    .spine_rsp_valid (spine_rsp_valid[1]),
    .spine_rsp_data  (spine_rsp_data[1]),
    .spine_drn_req   (drn_req),
    .spine_drn_index (drn_index),
    .spine_drn_data  (tile_drn_data[1]),
    .spine_busy      (tile_busy[1]),
    .spine_forbidden (tile_forbidden[1]),
    .cfg_valid       (tile_cfg_valid[1]),
    .cfg_all         (tile_cfg_all[1]),
    .cfg_tile        (tile_cfg_tile[1]),
    .cfg_addr        (tile_cfg_addr[1]),
    .cfg_data        (tile_cfg_data[1]),
    .freq_valid      (tile_freq_valid[1]),
    .freq_ready      (tile_freq_ready[1]),
    .freq_data       (tile_freq_data[1]),
    .frsp_valid      (tile_frsp_valid[1]),
    .frsp_data       (tile_frsp_data[1]),
    .drn_req         (tile_drn_req[1]),
    .drn_index       (tile_drn_index[1]),
    .drn_data        (tile_drn_out_data[1]),
    .sts_busy        (tile_sts_busy[1]),
    .sts_forbidden   (tile_sts_forbidden[1])
  );

  jlte_tile u_tile1 (
    .clk           (clk),
    .rst_n         (tile_rst_n[1]),
    .tile_id       (3'd1),
    .cfg_valid     (tile_cfg_valid[1]),
    .cfg_all       (tile_cfg_all[1]),
    .cfg_tile      (tile_cfg_tile[1]),
    .cfg_addr      (tile_cfg_addr[1]),
    .cfg_data      (tile_cfg_data[1]),
    .freq_valid    (tile_freq_valid[1]),
    .freq_ready    (tile_freq_ready[1]),
    .freq_data     (tile_freq_data[1]),
    .frsp_valid    (tile_frsp_valid[1]),
    .frsp_ready    (unused_frsp_ready[1]),
    .frsp_data     (tile_frsp_data[1]),
    .drn_req       (tile_drn_req[1]),
    .drn_index     (tile_drn_index[1]),
    .drn_valid     (unused_drn_valid[1]),
    .drn_data      (tile_drn_out_data[1]),
    .sts_busy      (tile_sts_busy[1]),
    .sts_forbidden (tile_sts_forbidden[1]),
    .sts_dropped   (unused_sts_dropped[1]),
    .sts_iteration (unused_sts_iteration[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_chain[1]),
    .scan_out      (scan_chain[2])
  );

  jlte_fabport u_fabport1 (
    .clk           (clk),
    .rst_n         (tile_rst_n[1]),
    .rst_next_n    (tile_rst_next_n),
    .test_mode     (test_mode),
    .up_valid      (spine_req_valid[1]),
    .up_ready      (spine_req_ready[1]),
    .up_data       (spine_req_data[1]),
    .down_valid    (spine_rsp_valid[1]),
    .down_data     (spine_rsp_data[1]),
    .fab_req_valid (fab_req_valid[1]),
    .fab_req_ready (fab_req_ready[1]),
    .fab_req_data  (fab_req_data[255:128]),
    .fab_rsp_valid (fab_rsp_valid[1]),
    .fab_rsp_ready (fab_rsp_ready[1]),
    .fab_rsp_data  (fab_rsp_data[143:72])
  );

  // ---------------------------------------------------------------------------
  // Tile 2
  // ---------------------------------------------------------------------------

  jlte_attach u_attach2 (
    .clk             (clk),
    .rst_n           (tile_rst_n[2]),
    .test_mode       (test_mode),
    .spine_cfg_valid (cfg_valid),
    .spine_cfg_all   (cfg_all),
    .spine_cfg_tile  (cfg_tile),
    .spine_cfg_addr  (cfg_addr),
    .spine_cfg_data  (cfg_data),
    .spine_req_valid (spine_req_valid[2]),
    .spine_req_ready (spine_req_ready[2]),
    .spine_req_data  (spine_req_data[2]),
    .spine_rsp_valid (spine_rsp_valid[2]),
    .spine_rsp_data  (spine_rsp_data[2]),
    .spine_drn_req   (drn_req),
    .spine_drn_index (drn_index),
    .spine_drn_data  (tile_drn_data[2]),
    .spine_busy      (tile_busy[2]),
    .spine_forbidden (tile_forbidden[2]),
    .cfg_valid       (tile_cfg_valid[2]),
    .cfg_all         (tile_cfg_all[2]),
    .cfg_tile        (tile_cfg_tile[2]),
    .cfg_addr        (tile_cfg_addr[2]),
    .cfg_data        (tile_cfg_data[2]),
    .freq_valid      (tile_freq_valid[2]),
    .freq_ready      (tile_freq_ready[2]),
    .freq_data       (tile_freq_data[2]),
    .frsp_valid      (tile_frsp_valid[2]),
    .frsp_data       (tile_frsp_data[2]),
    .drn_req         (tile_drn_req[2]),
    .drn_index       (tile_drn_index[2]),
    .drn_data        (tile_drn_out_data[2]),
    .sts_busy        (tile_sts_busy[2]),
    .sts_forbidden   (tile_sts_forbidden[2])
  );

  jlte_tile u_tile2 (
    .clk           (clk),
    .rst_n         (tile_rst_n[2]),
    .tile_id       (3'd2),
    .cfg_valid     (tile_cfg_valid[2]),
    .cfg_all       (tile_cfg_all[2]),
    .cfg_tile      (tile_cfg_tile[2]),
    .cfg_addr      (tile_cfg_addr[2]),
    .cfg_data      (tile_cfg_data[2]),
    .freq_valid    (tile_freq_valid[2]),
    .freq_ready    (tile_freq_ready[2]),
    .freq_data     (tile_freq_data[2]),
    .frsp_valid    (tile_frsp_valid[2]),
    .frsp_ready    (unused_frsp_ready[2]),
    .frsp_data     (tile_frsp_data[2]),
    .drn_req       (tile_drn_req[2]),
    .drn_index     (tile_drn_index[2]),
    .drn_valid     (unused_drn_valid[2]),
    .drn_data      (tile_drn_out_data[2]),
    .sts_busy      (tile_sts_busy[2]),
    .sts_forbidden (tile_sts_forbidden[2]),
    .sts_dropped   (unused_sts_dropped[2]),
    .sts_iteration (unused_sts_iteration[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_chain[2]),
    .scan_out      (scan_chain[3])
  );

  jlte_fabport u_fabport2 (
    .clk           (clk),
    .rst_n         (tile_rst_n[2]),
    .rst_next_n    (tile_rst_next_n),
    .test_mode     (test_mode),
    .up_valid      (spine_req_valid[2]),
    .up_ready      (spine_req_ready[2]),
    .up_data       (spine_req_data[2]),
    .down_valid    (spine_rsp_valid[2]),
    .down_data     (spine_rsp_data[2]),
    .fab_req_valid (fab_req_valid[2]),
    .fab_req_ready (fab_req_ready[2]),
    .fab_req_data  (fab_req_data[383:256]),
    .fab_rsp_valid (fab_rsp_valid[2]),
    .fab_rsp_ready (fab_rsp_ready[2]),
    .fab_rsp_data  (fab_rsp_data[215:144])
  );

  // ---------------------------------------------------------------------------
  // Tile 3
  // ---------------------------------------------------------------------------

  jlte_attach u_attach3 (
    .clk             (clk),
    .rst_n           (tile_rst_n[3]),
    .test_mode       (test_mode),
    .spine_cfg_valid (cfg_valid),
    .spine_cfg_all   (cfg_all),
    .spine_cfg_tile  (cfg_tile),
    .spine_cfg_addr  (cfg_addr),
    .spine_cfg_data  (cfg_data),
    .spine_req_valid (spine_req_valid[3]),
    .spine_req_ready (spine_req_ready[3]),
    .spine_req_data  (spine_req_data[3]),
    .spine_rsp_valid (spine_rsp_valid[3]),
    .spine_rsp_data  (spine_rsp_data[3]),
    .spine_drn_req   (drn_req),
    .spine_drn_index (drn_index),
    .spine_drn_data  (tile_drn_data[3]),
    .spine_busy      (tile_busy[3]),
    .spine_forbidden (tile_forbidden[3]),
    .cfg_valid       (tile_cfg_valid[3]),
    .cfg_all         (tile_cfg_all[3]),
    .cfg_tile        (tile_cfg_tile[3]),
    .cfg_addr        (tile_cfg_addr[3]),
    .cfg_data        (tile_cfg_data[3]),
    .freq_valid      (tile_freq_valid[3]),
    .freq_ready      (tile_freq_ready[3]),
    .freq_data       (tile_freq_data[3]),
    .frsp_valid      (tile_frsp_valid[3]),
    .frsp_data       (tile_frsp_data[3]),
    .drn_req         (tile_drn_req[3]),
    .drn_index       (tile_drn_index[3]),
    .drn_data        (tile_drn_out_data[3]),
    .sts_busy        (tile_sts_busy[3]),
    .sts_forbidden   (tile_sts_forbidden[3])
  );

  jlte_tile u_tile3 (
    .clk           (clk),
    .rst_n         (tile_rst_n[3]),
    .tile_id       (3'd3),
    .cfg_valid     (tile_cfg_valid[3]),
    .cfg_all       (tile_cfg_all[3]),
    .cfg_tile      (tile_cfg_tile[3]),
    .cfg_addr      (tile_cfg_addr[3]),
    .cfg_data      (tile_cfg_data[3]),
    .freq_valid    (tile_freq_valid[3]),
    .freq_ready    (tile_freq_ready[3]),
    .freq_data     (tile_freq_data[3]),
    .frsp_valid    (tile_frsp_valid[3]),
    .frsp_ready    (unused_frsp_ready[3]),
    .frsp_data     (tile_frsp_data[3]),
    .drn_req       (tile_drn_req[3]),
    .drn_index     (tile_drn_index[3]),
    .drn_valid     (unused_drn_valid[3]),
    .drn_data      (tile_drn_out_data[3]),
    .sts_busy      (tile_sts_busy[3]),
    .sts_forbidden (tile_sts_forbidden[3]),
    .sts_dropped   (unused_sts_dropped[3]),
    .sts_iteration (unused_sts_iteration[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_chain[3]),
    .scan_out      (scan_chain[4])
  );

  jlte_fabport u_fabport3 (
    .clk           (clk),
    .rst_n         (tile_rst_n[3]),
    .rst_next_n    (tile_rst_next_n),
    .test_mode     (test_mode),
    .up_valid      (spine_req_valid[3]),
    .up_ready      (spine_req_ready[3]),
    .up_data       (spine_req_data[3]),
    .down_valid    (spine_rsp_valid[3]),
    .down_data     (spine_rsp_data[3]),
    .fab_req_valid (fab_req_valid[3]),
    .fab_req_ready (fab_req_ready[3]),
    .fab_req_data  (fab_req_data[511:384]),
    .fab_rsp_valid (fab_rsp_valid[3]),
    .fab_rsp_ready (fab_rsp_ready[3]),
    .fab_rsp_data  (fab_rsp_data[287:216])
  );

  // ---------------------------------------------------------------------------
  // Tile 4
  // ---------------------------------------------------------------------------

  jlte_attach u_attach4 (
    .clk             (clk),
    .rst_n           (tile_rst_n[4]),
    .test_mode       (test_mode),
    .spine_cfg_valid (cfg_valid),
    .spine_cfg_all   (cfg_all),
    .spine_cfg_tile  (cfg_tile),
    .spine_cfg_addr  (cfg_addr),
    .spine_cfg_data  (cfg_data),
    .spine_req_valid (spine_req_valid[4]),
    .spine_req_ready (spine_req_ready[4]),
    .spine_req_data  (spine_req_data[4]),
    .spine_rsp_valid (spine_rsp_valid[4]),
    .spine_rsp_data  (spine_rsp_data[4]),
    .spine_drn_req   (drn_req),
    .spine_drn_index (drn_index),
    .spine_drn_data  (tile_drn_data[4]),
    .spine_busy      (tile_busy[4]),
    .spine_forbidden (tile_forbidden[4]),
    .cfg_valid       (tile_cfg_valid[4]),
    .cfg_all         (tile_cfg_all[4]),
    .cfg_tile        (tile_cfg_tile[4]),
    .cfg_addr        (tile_cfg_addr[4]),
    .cfg_data        (tile_cfg_data[4]),
    .freq_valid      (tile_freq_valid[4]),
    .freq_ready      (tile_freq_ready[4]),
    .freq_data       (tile_freq_data[4]),
    .frsp_valid      (tile_frsp_valid[4]),
    .frsp_data       (tile_frsp_data[4]),
    .drn_req         (tile_drn_req[4]),
    .drn_index       (tile_drn_index[4]),
    .drn_data        (tile_drn_out_data[4]),
    .sts_busy        (tile_sts_busy[4]),
    .sts_forbidden   (tile_sts_forbidden[4])
  );

  jlte_tile u_tile4 (
    .clk           (clk),
    .rst_n         (tile_rst_n[4]),
    .tile_id       (3'd4),
    .cfg_valid     (tile_cfg_valid[4]),
    .cfg_all       (tile_cfg_all[4]),
    .cfg_tile      (tile_cfg_tile[4]),
    .cfg_addr      (tile_cfg_addr[4]),
    .cfg_data      (tile_cfg_data[4]),
    .freq_valid    (tile_freq_valid[4]),
    .freq_ready    (tile_freq_ready[4]),
    .freq_data     (tile_freq_data[4]),
    .frsp_valid    (tile_frsp_valid[4]),
    .frsp_ready    (unused_frsp_ready[4]),
    .frsp_data     (tile_frsp_data[4]),
    .drn_req       (tile_drn_req[4]),
    .drn_index     (tile_drn_index[4]),
    .drn_valid     (unused_drn_valid[4]),
    .drn_data      (tile_drn_out_data[4]),
    .sts_busy      (tile_sts_busy[4]),
    .sts_forbidden (tile_sts_forbidden[4]),
    .sts_dropped   (unused_sts_dropped[4]),
    .sts_iteration (unused_sts_iteration[4]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_chain[7]),
    .scan_out      (scan_chain[8])
  );

  jlte_fabport u_fabport4 (
    .clk           (clk),
    .rst_n         (tile_rst_n[4]),
    .rst_next_n    (tile_rst_next_n),
    .test_mode     (test_mode),
    .up_valid      (spine_req_valid[4]),
    .up_ready      (spine_req_ready[4]),
    .up_data       (spine_req_data[4]),
    .down_valid    (spine_rsp_valid[4]),
    .down_data     (spine_rsp_data[4]),
    .fab_req_valid (fab_req_valid[4]),
    .fab_req_ready (fab_req_ready[4]),
    .fab_req_data  (fab_req_data[639:512]),
    .fab_rsp_valid (fab_rsp_valid[4]),
    .fab_rsp_ready (fab_rsp_ready[4]),
    .fab_rsp_data  (fab_rsp_data[359:288])
  );

  // ---------------------------------------------------------------------------
  // Tile 5
  // ---------------------------------------------------------------------------

  jlte_attach u_attach5 (
    .clk             (clk),
    .rst_n           (tile_rst_n[5]),
    .test_mode       (test_mode),
    .spine_cfg_valid (cfg_valid),
    .spine_cfg_all   (cfg_all),
    .spine_cfg_tile  (cfg_tile),
    .spine_cfg_addr  (cfg_addr),
    .spine_cfg_data  (cfg_data),
    .spine_req_valid (spine_req_valid[5]),
    .spine_req_ready (spine_req_ready[5]),
    .spine_req_data  (spine_req_data[5]),
    .spine_rsp_valid (spine_rsp_valid[5]),
    .spine_rsp_data  (spine_rsp_data[5]),
    .spine_drn_req   (drn_req),
    .spine_drn_index (drn_index),
    .spine_drn_data  (tile_drn_data[5]),
    .spine_busy      (tile_busy[5]),
    .spine_forbidden (tile_forbidden[5]),
    .cfg_valid       (tile_cfg_valid[5]),
    .cfg_all         (tile_cfg_all[5]),
    .cfg_tile        (tile_cfg_tile[5]),
    .cfg_addr        (tile_cfg_addr[5]),
    .cfg_data        (tile_cfg_data[5]),
    .freq_valid      (tile_freq_valid[5]),
    .freq_ready      (tile_freq_ready[5]),
    .freq_data       (tile_freq_data[5]),
    .frsp_valid      (tile_frsp_valid[5]),
    .frsp_data       (tile_frsp_data[5]),
    .drn_req         (tile_drn_req[5]),
    .drn_index       (tile_drn_index[5]),
    .drn_data        (tile_drn_out_data[5]),
    .sts_busy        (tile_sts_busy[5]),
    .sts_forbidden   (tile_sts_forbidden[5])
  );

  jlte_tile u_tile5 (
    .clk           (clk),
    .rst_n         (tile_rst_n[5]),
    .tile_id       (3'd5),
    .cfg_valid     (tile_cfg_valid[5]),
    .cfg_all       (tile_cfg_all[5]),
    .cfg_tile      (tile_cfg_tile[5]),
    .cfg_addr      (tile_cfg_addr[5]),
    .cfg_data      (tile_cfg_data[5]),
    .freq_valid    (tile_freq_valid[5]),
    .freq_ready    (tile_freq_ready[5]),
    .freq_data     (tile_freq_data[5]),
    .frsp_valid    (tile_frsp_valid[5]),
    .frsp_ready    (unused_frsp_ready[5]),
    .frsp_data     (tile_frsp_data[5]),
    .drn_req       (tile_drn_req[5]),
    .drn_index     (tile_drn_index[5]),
    .drn_valid     (unused_drn_valid[5]),
    .drn_data      (tile_drn_out_data[5]),
    .sts_busy      (tile_sts_busy[5]),
    .sts_forbidden (tile_sts_forbidden[5]),
    .sts_dropped   (unused_sts_dropped[5]),
    .sts_iteration (unused_sts_iteration[5]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_chain[6]),
    .scan_out      (scan_chain[7])
  );

  jlte_fabport u_fabport5 (
    .clk           (clk),
    .rst_n         (tile_rst_n[5]),
    .rst_next_n    (tile_rst_next_n),
    .test_mode     (test_mode),
    .up_valid      (spine_req_valid[5]),
    .up_ready      (spine_req_ready[5]),
    .up_data       (spine_req_data[5]),
    .down_valid    (spine_rsp_valid[5]),
    .down_data     (spine_rsp_data[5]),
    .fab_req_valid (fab_req_valid[5]),
    .fab_req_ready (fab_req_ready[5]),
    .fab_req_data  (fab_req_data[767:640]),
    .fab_rsp_valid (fab_rsp_valid[5]),
    .fab_rsp_ready (fab_rsp_ready[5]),
    .fab_rsp_data  (fab_rsp_data[431:360])
  );

  // ---------------------------------------------------------------------------
  // Tile 6
  // ---------------------------------------------------------------------------

  jlte_attach u_attach6 (
    .clk             (clk),
    .rst_n           (tile_rst_n[6]),
    .test_mode       (test_mode),
    .spine_cfg_valid (cfg_valid),
    .spine_cfg_all   (cfg_all),
    .spine_cfg_tile  (cfg_tile),
    .spine_cfg_addr  (cfg_addr),
    .spine_cfg_data  (cfg_data),
    .spine_req_valid (spine_req_valid[6]),
    .spine_req_ready (spine_req_ready[6]),
    .spine_req_data  (spine_req_data[6]),
    .spine_rsp_valid (spine_rsp_valid[6]),
    .spine_rsp_data  (spine_rsp_data[6]),
    .spine_drn_req   (drn_req),
    .spine_drn_index (drn_index),
    .spine_drn_data  (tile_drn_data[6]),
    .spine_busy      (tile_busy[6]),
    .spine_forbidden (tile_forbidden[6]),
    .cfg_valid       (tile_cfg_valid[6]),
    .cfg_all         (tile_cfg_all[6]),
    .cfg_tile        (tile_cfg_tile[6]),
    .cfg_addr        (tile_cfg_addr[6]),
    .cfg_data        (tile_cfg_data[6]),
    .freq_valid      (tile_freq_valid[6]),
    .freq_ready      (tile_freq_ready[6]),
    .freq_data       (tile_freq_data[6]),
    .frsp_valid      (tile_frsp_valid[6]),
    .frsp_data       (tile_frsp_data[6]),
    .drn_req         (tile_drn_req[6]),
    .drn_index       (tile_drn_index[6]),
    .drn_data        (tile_drn_out_data[6]),
    .sts_busy        (tile_sts_busy[6]),
    .sts_forbidden   (tile_sts_forbidden[6])
  );

  jlte_tile u_tile6 (
    .clk           (clk),
    .rst_n         (tile_rst_n[6]),
    .tile_id       (3'd6),
    .cfg_valid     (tile_cfg_valid[6]),
    .cfg_all       (tile_cfg_all[6]),
    .cfg_tile      (tile_cfg_tile[6]),
    .cfg_addr      (tile_cfg_addr[6]),
    .cfg_data      (tile_cfg_data[6]),
    .freq_valid    (tile_freq_valid[6]),
    .freq_ready    (tile_freq_ready[6]),
    .freq_data     (tile_freq_data[6]),
    .frsp_valid    (tile_frsp_valid[6]),
    .frsp_ready    (unused_frsp_ready[6]),
    .frsp_data     (tile_frsp_data[6]),
    .drn_req       (tile_drn_req[6]),
    .drn_index     (tile_drn_index[6]),
    .drn_valid     (unused_drn_valid[6]),
    .drn_data      (tile_drn_out_data[6]),
    .sts_busy      (tile_sts_busy[6]),
    .sts_forbidden (tile_sts_forbidden[6]),
    .sts_dropped   (unused_sts_dropped[6]),
    .sts_iteration (unused_sts_iteration[6]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_chain[5]),
    .scan_out      (scan_chain[6])
  );

  jlte_fabport u_fabport6 (
    .clk           (clk),
    .rst_n         (tile_rst_n[6]),
    .rst_next_n    (tile_rst_next_n),
    .test_mode     (test_mode),
    .up_valid      (spine_req_valid[6]),
    .up_ready      (spine_req_ready[6]),
    .up_data       (spine_req_data[6]),
    .down_valid    (spine_rsp_valid[6]),
    .down_data     (spine_rsp_data[6]),
    .fab_req_valid (fab_req_valid[6]),
    .fab_req_ready (fab_req_ready[6]),
    .fab_req_data  (fab_req_data[895:768]),
    .fab_rsp_valid (fab_rsp_valid[6]),
    .fab_rsp_ready (fab_rsp_ready[6]),
    .fab_rsp_data  (fab_rsp_data[503:432])
  );

  // ---------------------------------------------------------------------------
  // Tile 7
  // ---------------------------------------------------------------------------

  jlte_attach u_attach7 (
    .clk             (clk),
    .rst_n           (tile_rst_n[7]),
    .test_mode       (test_mode),
    .spine_cfg_valid (cfg_valid),
    .spine_cfg_all   (cfg_all),
    .spine_cfg_tile  (cfg_tile),
    .spine_cfg_addr  (cfg_addr),
    .spine_cfg_data  (cfg_data),
    .spine_req_valid (spine_req_valid[7]),
    .spine_req_ready (spine_req_ready[7]),
    .spine_req_data  (spine_req_data[7]),
    .spine_rsp_valid (spine_rsp_valid[7]),
    .spine_rsp_data  (spine_rsp_data[7]),
    .spine_drn_req   (drn_req),
    .spine_drn_index (drn_index),
    .spine_drn_data  (tile_drn_data[7]),
    .spine_busy      (tile_busy[7]),
    .spine_forbidden (tile_forbidden[7]),
    .cfg_valid       (tile_cfg_valid[7]),
    .cfg_all         (tile_cfg_all[7]),
    .cfg_tile        (tile_cfg_tile[7]),
    .cfg_addr        (tile_cfg_addr[7]),
    .cfg_data        (tile_cfg_data[7]),
    .freq_valid      (tile_freq_valid[7]),
    .freq_ready      (tile_freq_ready[7]),
    .freq_data       (tile_freq_data[7]),
    .frsp_valid      (tile_frsp_valid[7]),
    .frsp_data       (tile_frsp_data[7]),
    .drn_req         (tile_drn_req[7]),
    .drn_index       (tile_drn_index[7]),
    .drn_data        (tile_drn_out_data[7]),
    .sts_busy        (tile_sts_busy[7]),
    .sts_forbidden   (tile_sts_forbidden[7])
  );

  jlte_tile u_tile7 (
    .clk           (clk),
    .rst_n         (tile_rst_n[7]),
    .tile_id       (3'd7),
    .cfg_valid     (tile_cfg_valid[7]),
    .cfg_all       (tile_cfg_all[7]),
    .cfg_tile      (tile_cfg_tile[7]),
    .cfg_addr      (tile_cfg_addr[7]),
    .cfg_data      (tile_cfg_data[7]),
    .freq_valid    (tile_freq_valid[7]),
    .freq_ready    (tile_freq_ready[7]),
    .freq_data     (tile_freq_data[7]),
    .frsp_valid    (tile_frsp_valid[7]),
    .frsp_ready    (unused_frsp_ready[7]),
    .frsp_data     (tile_frsp_data[7]),
    .drn_req       (tile_drn_req[7]),
    .drn_index     (tile_drn_index[7]),
    .drn_valid     (unused_drn_valid[7]),
    .drn_data      (tile_drn_out_data[7]),
    .sts_busy      (tile_sts_busy[7]),
    .sts_forbidden (tile_sts_forbidden[7]),
    .sts_dropped   (unused_sts_dropped[7]),
    .sts_iteration (unused_sts_iteration[7]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_chain[4]),
    .scan_out      (scan_chain[5])
  );

  jlte_fabport u_fabport7 (
    .clk           (clk),
    .rst_n         (tile_rst_n[7]),
    .rst_next_n    (tile_rst_next_n),
    .test_mode     (test_mode),
    .up_valid      (spine_req_valid[7]),
    .up_ready      (spine_req_ready[7]),
    .up_data       (spine_req_data[7]),
    .down_valid    (spine_rsp_valid[7]),
    .down_data     (spine_rsp_data[7]),
    .fab_req_valid (fab_req_valid[7]),
    .fab_req_ready (fab_req_ready[7]),
    .fab_req_data  (fab_req_data[1023:896]),
    .fab_rsp_valid (fab_rsp_valid[7]),
    .fab_rsp_ready (fab_rsp_ready[7]),
    .fab_rsp_data  (fab_rsp_data[575:504])
  );

endmodule
