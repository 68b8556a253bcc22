// -----------------------------------------------------------------------------
// fakeram_256x64.sv  Simulation model of the 256x64 single-port SRAM macro
// -----------------------------------------------------------------------------

// The kit's model ORs each write into the old word, so simulation uses this
// one. A read returns the word as it was before the access, and rd_out holds
// while ce_in is 0.
//
// A stuck bit is set with +sram_stuck_bank=B +sram_stuck_bit=K, which forces
// bit K to 1 on every read of bank B. An instance is bank B when its
// hierarchical name contains "u_sramB", which holds for the RTL
// (jlte_top.u_sram2.u_ram) and for flattened netlist names alike.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [0:255];
  logic [63:0] stuck_mask;
  int          stuck_bank;
  int          stuck_bit;
  string       path;
  string       target;

  // ---------------------------------------------------------------------------
  // Stuck bit on request
  // ---------------------------------------------------------------------------

  initial begin
    stuck_mask = 64'd0;
    path       = $sformatf("%m");
    if ($value$plusargs("sram_stuck_bank=%d", stuck_bank) && $value$plusargs("sram_stuck_bit=%d", stuck_bit)) begin
      target = $sformatf("u_sram%0d", stuck_bank);
      for (int i = 0; i + target.len() <= path.len(); i++) begin
        if (path.substr(i, i + target.len() - 1) == target) begin
          stuck_mask = 64'd1 << stuck_bit;
        end
      end
      if (stuck_mask != 64'd0) begin
        $display("%m: bit %0d stuck at 1", stuck_bit);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Access
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in] | stuck_mask;
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule
