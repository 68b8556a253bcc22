// -----------------------------------------------------------------------------
// jlte_tile.sv  Litmus test tile with sequencers, fabric port and classifier
// -----------------------------------------------------------------------------

module jlte_tile
  import jlte_pkg::*;
#(
  parameter int ALLOWED_ENTRIES = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   tile_id,

  // Configuration
  input  logic         cfg_valid,
  input  logic         cfg_all,
  input  logic [2:0]   cfg_tile,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_data,

  // Fabric request
  output logic         freq_valid,
  input  logic         freq_ready,
  output logic [127:0] freq_data,

  // Fabric response
  input  logic         frsp_valid,
  output logic         frsp_ready,
  input  logic [71:0]  frsp_data,

  // Drain
  input  logic         drn_req,
  input  logic [5:0]   drn_index,
  output logic         drn_valid,
  output logic [31:0]  drn_data,

  // Status
  output logic         sts_busy,
  output logic         sts_forbidden,
  output logic         sts_dropped,
  output logic [15:0]  sts_iteration,

  // Scan, stitched in the layout flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // ---------------------------------------------------------------------------
  // Configuration port
  // ---------------------------------------------------------------------------

  logic [CFG_DATA_WIDTH-1:0]               write_data;
  logic [THREADS-1:0]                      program_write;
  logic [3:0]                              program_op;
  logic                                    cam_write;
  logic [4:0]                              cam_entry;
  logic [2:0]                              cam_field;
  logic [THREADS-1:0][4:0]                 length;
  logic [THREADS-1:0][LFSR_WIDTH-1:0]      seed;
  logic [THREADS-1:0][3:0]                 bias;
  logic [ADDRESS_WIDTH-1:0]                base;
  logic [COUNT_WIDTH-1:0]                  iteration_limit;
  logic                                    run_start;
  logic                                    run_stop;
  logic [GENERATION_WIDTH-1:0]             generation;
  logic [RUN_NUMBER_WIDTH-1:0]             run_number;

  jlte_cfg_port u_cfg_port (
    .clk             (clk),
    .rst_n           (rst_n),
    .tile_id         (tile_id),
    .cfg_valid       (cfg_valid),
    .cfg_all         (cfg_all),
    .cfg_tile        (cfg_tile),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .write_data      (write_data),
    .program_write   (program_write),
    .program_op      (program_op),
    .cam_write       (cam_write),
    .cam_entry       (cam_entry),
    .cam_field       (cam_field),
    .length          (length),
    .seed            (seed),
    .bias            (bias),
    .base            (base),
    .iteration_limit (iteration_limit),
    .run_start       (run_start),
    .run_stop        (run_stop),
    .generation      (generation),
    .run_number      (run_number)
  );

  // ---------------------------------------------------------------------------
  // Thread sequencers
  // ---------------------------------------------------------------------------

  logic                                    running;
  logic                                    restart;
  logic [THREADS-1:0]                      outstanding;
  logic [THREADS-1:0]                      grant;
  logic [THREADS-1:0]                      eligible;
  logic [THREADS-1:0]                      done;
  logic [THREADS-1:0][3:0]                 thread_op;
  logic [THREADS-1:0]                      thread_store;
  logic [THREADS-1:0][2:0]                 thread_slot;
  logic [THREADS-1:0][7:0]                 thread_value;
  logic [THREADS-1:0][OPS-1:0]             op_load;
  logic [THREADS-1:0][OPS-1:0][2:0]        op_byte;

  for (genvar thread = 0; thread < THREADS; thread++) begin : g_thread
    jlte_sequencer u_sequencer (
      .clk           (clk),
      .rst_n         (rst_n),
      .test_mode     (test_mode),
      .program_write (program_write[thread]),
      .program_op    (program_op),
      .write_word    (write_data[PROGRAM_WIDTH-1:0]),
      .length        (length[thread]),
      .seed          (seed[thread]),
      .bias          (bias[thread]),
      .running       (running),
      .run_start     (run_start),
      .restart       (restart),
      .outstanding   (outstanding[thread]),
      .grant         (grant[thread]),
      .eligible      (eligible[thread]),
      .done          (done[thread]),
      .op            (thread_op[thread]),
      .store         (thread_store[thread]),
      .slot          (thread_slot[thread]),
      .value         (thread_value[thread]),
      .op_load       (op_load[thread]),
      .op_byte       (op_byte[thread])
    );
  end

  // ---------------------------------------------------------------------------
  // Issue arbiter
  // ---------------------------------------------------------------------------

  logic                                    port_free;
  logic [THREADS-1:0]                      select;
  logic [THREADS-1:0]                      slip;

  jlte_arbiter u_arbiter (
    .clk       (clk),
    .rst_n     (rst_n),
    .run_start (run_start),
    .eligible  (eligible),
    .port_free (port_free),
    .select    (select),
    .grant     (grant),
    .slip      (slip)
  );

  // ---------------------------------------------------------------------------
  // Fabric port
  // ---------------------------------------------------------------------------

  logic [PASS_WIDTH-1:0]                   pass;
  logic [WRAP_WIDTH-1:0]                   wrap;
  logic [ADDRESS_WIDTH-1:6]                iteration_base;
  logic [ADDRESS_WIDTH-1:6]                iteration_next;
  logic [5:0]                              base_low;
  logic                                    accept;
  logic [1:0]                              response_thread;
  logic [3:0]                              response_op;
  logic [7:0]                              response_value;
  logic [PASS_WIDTH-1:0]                   response_pass;
  logic                                    dropped;
  logic                                    table_busy;
  logic                                    table_empty_next;

  assign pass = {run_number, wrap};

  jlte_fabric_port u_fabric_port (
    .clk              (clk),
    .rst_n            (rst_n),
    .run_start        (run_start),
    .generation       (generation),
    .pass             (pass),
    .iteration_base   (iteration_base),
    .iteration_next   (iteration_next),
    .base_low         (base_low),
    .select           (select),
    .grant            (grant),
    .thread_op        (thread_op),
    .thread_store     (thread_store),
    .thread_slot      (thread_slot),
    .thread_value     (thread_value),
    .port_free        (port_free),
    .freq_valid       (freq_valid),
    .freq_ready       (freq_ready),
    .freq_data        (freq_data),
    .frsp_valid       (frsp_valid),
    .frsp_ready       (frsp_ready),
    .frsp_data        (frsp_data),
    .accept           (accept),
    .response_thread  (response_thread),
    .response_op      (response_op),
    .response_value   (response_value),
    .response_pass    (response_pass),
    .dropped          (dropped),
    .outstanding      (outstanding),
    .table_busy       (table_busy),
    .table_empty_next (table_empty_next)
  );

  // ---------------------------------------------------------------------------
  // Outcome capture
  // ---------------------------------------------------------------------------

  logic [TUPLE_WIDTH-1:0]                  tuple;

  jlte_capture u_capture (
    .clk             (clk),
    .rst_n           (rst_n),
    .clear           (run_start || restart),
    .pass            (pass),
    .accept          (accept),
    .response_thread (response_thread),
    .response_op     (response_op),
    .response_value  (response_value),
    .response_pass   (response_pass),
    .op_load         (op_load),
    .op_byte         (op_byte),
    .tuple           (tuple)
  );

  // ---------------------------------------------------------------------------
  // Classifier
  // ---------------------------------------------------------------------------

  logic [4:0]                              bin;
  logic                                    forbidden;

  jlte_cam #(
    .ENTRIES (ALLOWED_ENTRIES)
  ) u_cam (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .cam_write  (cam_write),
    .cam_entry  (cam_entry),
    .cam_field  (cam_field),
    .write_data (write_data),
    .tuple      (tuple),
    .bin        (bin),
    .forbidden  (forbidden)
  );

  // ---------------------------------------------------------------------------
  // Tile control
  // ---------------------------------------------------------------------------

  logic                                    classified;

  jlte_tile_control u_tile_control (
    .clk              (clk),
    .rst_n            (rst_n),
    .run_start        (run_start),
    .run_stop         (run_stop),
    .iteration_limit  (iteration_limit),
    .base             (base),
    .done             (done),
    .table_busy       (table_busy),
    .table_empty_next (table_empty_next),
    .dropped          (dropped),
    .forbidden        (forbidden),
    .running          (running),
    .restart          (restart),
    .classified       (classified),
    .wrap             (wrap),
    .iteration_base   (iteration_base),
    .iteration_next   (iteration_next),
    .base_low         (base_low),
    .sts_busy         (sts_busy),
    .sts_forbidden    (sts_forbidden),
    .sts_dropped      (sts_dropped),
    .sts_iteration    (sts_iteration)
  );

  // ---------------------------------------------------------------------------
  // Bin counters
  // ---------------------------------------------------------------------------

  jlte_bin_counters u_bin_counters (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .classified (classified),
    .bin        (bin),
    .dropped    (dropped),
    .slip       (slip),
    .drn_req    (drn_req),
    .drn_index  (drn_index),
    .drn_valid  (drn_valid),
    .drn_data   (drn_data)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  assign scan_out = '0;

endmodule
