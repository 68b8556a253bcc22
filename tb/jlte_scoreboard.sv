// -----------------------------------------------------------------------------
// jlte_scoreboard.sv  Reference classifier and expected histogram rows
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module jlte_scoreboard;

  localparam int ENTRIES = 32;
  localparam int BINS    = 32;
  localparam int TESTS   = 64;

  // ---------------------------------------------------------------------------
  // Allowed-set CAM image, identical in every tile
  // ---------------------------------------------------------------------------
  logic [63:0] cam_value [0:ENTRIES-1];
  logic [63:0] cam_mask  [0:ENTRIES-1];
  logic [4:0]  cam_bin   [0:ENTRIES-1];
  bit          cam_valid [0:ENTRIES-1];

  // entries that the tile holds; words for entries above are ignored
  int          entries   = ENTRIES;

  // ---------------------------------------------------------------------------
  // Expected histogram; a row is known after a clear, MBIST or a whole run
  // ---------------------------------------------------------------------------
  logic [31:0] hist      [0:TESTS-1][0:BINS-1];
  bit          row_known [0:TESTS-1];

  // counts of the run being checked
  longint      run_bins      [0:BINS-1];
  int          run_forbidden [0:7];

  initial begin
    for (int e = 0; e < ENTRIES; e++) begin
      cam_value[e] = 64'h0;
      cam_mask[e]  = 64'h0;
      cam_bin[e]   = 5'd0;
      cam_valid[e] = 1'b0;
    end
    for (int t = 0; t < TESTS; t++) begin
      row_known[t] = 1'b0;
      for (int b = 0; b < BINS; b++)
        hist[t][b] = 32'h0;
    end
    clear_run();
  end

  function automatic void cam_reset();
    for (int e = 0; e < ENTRIES; e++)
      cam_valid[e] = 1'b0;
  endfunction

  function automatic void cam_field(int entry, int field, logic [31:0] word);
    case (field)
      0: cam_value[entry][31:0]  = word;
      1: cam_value[entry][63:32] = word;
      2: cam_mask[entry][31:0]   = word;
      3: cam_mask[entry][63:32]  = word;
      4: begin
        cam_bin[entry]   = word[4:0];
        cam_valid[entry] = word[5];
      end
      default: ;
    endcase
  endfunction

  // Returns {forbidden, bin}; the lowest matching valid entry wins.
  function automatic logic [5:0] classify(logic [63:0] tuple);
    for (int e = 0; e < entries && e < ENTRIES; e++)
      if (cam_valid[e] && ((tuple ^ cam_value[e]) & cam_mask[e]) == 64'h0)
        return {1'b0, cam_bin[e]};
    return {1'b1, 5'd31};
  endfunction

  function automatic void clear_run();
    for (int b = 0; b < BINS; b++)
      run_bins[b] = 0;
    for (int k = 0; k < 8; k++)
      run_forbidden[k] = 0;
  endfunction

  function automatic void count(int tile, logic [63:0] tuple);
    logic [5:0] result = classify(tuple);
    run_bins[result[4:0]]++;
    if (result[5])
      run_forbidden[tile]++;
  endfunction

  function automatic logic [7:0] forbidden_flags();
    logic [7:0] flags = '0;
    for (int k = 0; k < 8; k++)
      flags[k] = (run_forbidden[k] != 0);
    return flags;
  endfunction

  // The first drain of a run writes its sums, so a finished run replaces the row.
  function automatic void finish_run(int test);
    for (int b = 0; b < BINS; b++)
      hist[test][b] = (run_bins[b] > longint'(32'hFFFF_FFFF)) ? 32'hFFFF_FFFF : 32'(run_bins[b]);
    row_known[test] = 1'b1;
  endfunction

  function automatic void clear_row(int test);
    for (int b = 0; b < BINS; b++)
      hist[test][b] = 32'h0;
    row_known[test] = 1'b1;
  endfunction

  function automatic void forget_row(int test);
    row_known[test] = 1'b0;
  endfunction

  function automatic void clear_all();
    for (int t = 0; t < TESTS; t++)
      clear_row(t);
  endfunction

endmodule
