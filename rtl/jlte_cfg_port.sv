// -----------------------------------------------------------------------------
// jlte_cfg_port.sv  Configuration decode and run-control registers
// -----------------------------------------------------------------------------

module jlte_cfg_port
  import jlte_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [2:0]                          tile_id,

  // Tile port
  input  logic                                cfg_valid,
  input  logic                                cfg_all,
  input  logic [2:0]                          cfg_tile,
  input  logic [CFG_ADDRESS_WIDTH-1:0]        cfg_addr,
  input  logic [CFG_DATA_WIDTH-1:0]           cfg_data,

  // Write bus to program and CAM storage
  output logic [CFG_DATA_WIDTH-1:0]           write_data,
  output logic [THREADS-1:0]                  program_write,
  output logic [3:0]                          program_op,
  output logic                                cam_write,
  output logic [4:0]                          cam_entry,
  output logic [2:0]                          cam_field,

  // Thread settings
  output logic [THREADS-1:0][4:0]             length,
  output logic [THREADS-1:0][LFSR_WIDTH-1:0]  seed,
  output logic [THREADS-1:0][3:0]             bias,

  // Run settings
  output logic [ADDRESS_WIDTH-1:0]            base,
  output logic [COUNT_WIDTH-1:0]              iteration_limit,
  output logic                                run_start,
  output logic                                run_stop,
  output logic [GENERATION_WIDTH-1:0]         generation,
  output logic [RUN_NUMBER_WIDTH-1:0]         run_number
);

  // ---------------------------------------------------------------------------
  // Edge registers
  // ---------------------------------------------------------------------------

  logic                         valid_q;
  logic                         all_q;
  logic [2:0]                   tile_q;
  logic [CFG_ADDRESS_WIDTH-1:0] address_q;
  logic [CFG_DATA_WIDTH-1:0]    data_q;

  // The data register is cleared in reset because program words and CAM
  // valid bits reset by loading it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      data_q  <= '0;
    end else begin
      valid_q <= cfg_valid;
      data_q  <= cfg_data;
    end
  end

  always_ff @(posedge clk) begin
    all_q     <= cfg_all;
    tile_q    <= cfg_tile;
    address_q <= cfg_addr;
  end

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------

  logic hit;
  logic length_hit;
  logic seed_hit;
  logic bias_hit;
  logic base_low_hit;
  logic base_high_hit;
  logic limit_hit;
  logic run_hit;
  logic start_hit;
  logic stop_hit;

  assign hit           = valid_q && (all_q || tile_q == tile_id);
  assign length_hit    = hit && address_q[11:2] == CFG_LENGTH[11:2];
  assign seed_hit      = hit && address_q[11:2] == CFG_SEED[11:2];
  assign bias_hit      = hit && address_q == CFG_BIAS;
  assign base_low_hit  = hit && address_q == CFG_BASE_LOW;
  assign base_high_hit = hit && address_q == CFG_BASE_HIGH;
  assign limit_hit     = hit && address_q == CFG_ITER_LIMIT;
  assign run_hit       = hit && address_q == CFG_RUN;
  assign start_hit     = run_hit && data_q[1:0] == RUN_START;
  assign stop_hit      = run_hit && data_q[1:0] == RUN_STOP;

  // Program and CAM writes
  assign write_data = data_q;
  assign program_op = address_q[3:0];
  assign cam_write  = hit && address_q[11:8] == CFG_CAM[11:8];
  assign cam_entry  = address_q[7:3];
  assign cam_field  = address_q[2:0];

  always_comb begin
    for (int thread = 0; thread < THREADS; thread++) begin
      program_write[thread] = hit && address_q[11:6] == CFG_PROGRAM[11:6] && address_q[5:4] == 2'(thread);
    end
  end

  // ---------------------------------------------------------------------------
  // Thread settings
  // ---------------------------------------------------------------------------

  // Lengths above 16 are stored as 16
  logic [4:0] length_word;

  assign length_word = (data_q[4] && data_q[3:0] != 4'd0) ? 5'd16 : data_q[4:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      length <= '0;
      seed   <= '0;
      bias   <= '0;
    end else begin
      for (int thread = 0; thread < THREADS; thread++) begin
        if (length_hit && address_q[1:0] == 2'(thread)) begin
          length[thread] <= length_word;
        end
        if (seed_hit && address_q[1:0] == 2'(thread)) begin
          seed[thread] <= data_q[LFSR_WIDTH-1:0];
        end
      end
      if (bias_hit) begin
        bias <= data_q[15:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Run settings
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base            <= '0;
      iteration_limit <= '0;
    end else begin
      if (base_low_hit) begin
        base[31:0] <= data_q;
      end
      if (base_high_hit) begin
        base[47:32] <= data_q[15:0];
      end
      if (limit_hit) begin
        iteration_limit <= data_q;
      end
    end
  end

  // Run commands leave here as one-cycle pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_start  <= 1'b0;
      run_stop   <= 1'b0;
      generation <= '0;
      run_number <= '0;
    end else begin
      run_start <= start_hit;
      run_stop  <= stop_hit;
      if (start_hit) begin
        generation <= data_q[3:2];
        run_number <= data_q[27:16];
      end
    end
  end

endmodule
