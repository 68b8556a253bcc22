// -----------------------------------------------------------------------------
// scan_shift_checker.sv  Scan shift stimulus and chain checks
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_checker #(
  parameter int CHAINS    = 8,
  parameter real PERIOD_NS = 10.0
) (
  output logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int WINDOW = 64;

  // ===========================================================================
  // Traced chains
  // ===========================================================================
  // The chain list gives, for each scan_out[c], the scan_in port that the
  // chain starts from, its length in flops and whether it inverts.
  int      listed_chains;
  int      start[CHAINS];
  int      length[CHAINS];
  int      inverting[CHAINS];
  int      longest;
  int      cycles;
  bit      list_ok;

  // ===========================================================================
  // Recorded streams
  // ===========================================================================
  bit      in_bits[CHAINS][$];
  bit      out_bits[CHAINS][$];
  bit      out_unknown[CHAINS][$];
  logic [30:0] prbs[CHAINS];

  initial begin
    clk     = 1'b0;
    scan_in = '0;
    list_ok = 1'b1;
    longest = 0;

    if (!$value$plusargs("chains=%d", listed_chains)) begin
      $display("scan shift: no +chains given");
      list_ok = 1'b0;
    end
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("start_%0d=%%d", c), start[c]) ||
          !$value$plusargs($sformatf("length_%0d=%%d", c), length[c]) ||
          !$value$plusargs($sformatf("inverting_%0d=%%d", c), inverting[c])) begin
        $display("scan shift: chain %0d missing from the chain list", c);
        list_ok = 1'b0;
      end else if (length[c] < 1 || start[c] < 0 || start[c] >= CHAINS) begin
        $display("scan shift: chain %0d listed with start %0d and length %0d", c, start[c], length[c]);
        list_ok = 1'b0;
      end else if (length[c] > longest) begin
        longest = length[c];
      end
    end
    if (listed_chains != CHAINS) begin
      $display("scan shift: %0d chains listed, the level has %0d", listed_chains, CHAINS);
      list_ok = 1'b0;
    end
    if (!list_ok) begin
      $display("SCAN SHIFT FAIL");
      $finish;
    end

    // Stimulus
    // Each scan_in port carries its own maximal-length sequence, seeded by
    // its index, so a bit stream names the port it came from. The pattern
    // runs for longer than the longest chain after that chain has filled.
    cycles = 2 * longest + WINDOW;
    for (int c = 0; c < CHAINS; c++) begin
      prbs[c] = 31'h2545_F491 ^ (31'(c + 1) * 31'h0101_0101);
    end

    for (int n = 0; n < cycles; n++) begin
      for (int c = 0; c < CHAINS; c++) begin
        out_bits[c].push_back(scan_out[c]);
        out_unknown[c].push_back($isunknown(scan_out[c]));
        prbs[c] = {prbs[c][29:0], prbs[c][30] ^ prbs[c][27]};
        in_bits[c].push_back(prbs[c][0]);
        scan_in[c] = prbs[c][0];
      end
      #(PERIOD_NS / 2) clk = 1'b1;
      #(PERIOD_NS / 2) clk = 1'b0;
    end

    check_chains();
    $finish;
  end

  // ===========================================================================
  // Checks
  // ===========================================================================
  // The last WINDOW bits out of a chain are looked up in every input
  // sequence, straight and inverted, which gives the port the chain starts
  // from, the delay in clock cycles and the polarity seen. Every bit from
  // that delay on is then compared. The bit sampled before clock edge n is
  // input bit n - length of the chain.
  function automatic void check_chains();
    int  passed;
    int  source;
    int  delay;
    int  polarity;
    int  mismatches;
    int  unknowns;
    logic [WINDOW-1:0] tail;
    logic [WINDOW-1:0] window;
    string verdict;
    string cause;

    passed = 0;
    $display("");
    $display({pad("chain", 28), pad("length", 8), pad("seen", 8), pad("polarity", 15),
              pad("seen", 15), "result"});
    for (int c = 0; c < CHAINS; c++) begin
      tail = '0;
      for (int k = 0; k < WINDOW; k++) begin
        tail = {tail[WINDOW-2:0], out_bits[c][cycles - WINDOW + k]};
      end

      source   = -1;
      delay    = -1;
      polarity = -1;
      for (int s = 0; s < CHAINS && source < 0; s++) begin
        window = '0;
        for (int k = 0; k < cycles && source < 0; k++) begin
          window = {window[WINDOW-2:0], in_bits[s][k]};
          if (k >= WINDOW - 1 && (window == tail || window == ~tail)) begin
            source   = s;
            delay    = cycles - 1 - k;
            polarity = (window == tail) ? 0 : 1;
          end
        end
      end

      mismatches = 0;
      unknowns   = 0;
      if (source >= 0) begin
        for (int n = delay; n < cycles; n++) begin
          if (out_unknown[c][n]) begin
            unknowns++;
          end else if (out_bits[c][n] != (in_bits[source][n - delay] ^ polarity[0])) begin
            mismatches++;
          end
        end
      end

      cause = "";
      if (source < 0) begin
        cause = "no input pattern seen";
      end else if (source != start[c]) begin
        cause = $sformatf("carries scan_in[%0d]", source);
      end else if (delay != length[c]) begin
        cause = "length";
      end else if (polarity != inverting[c]) begin
        cause = "polarity";
      end else if (unknowns > 0) begin
        cause = $sformatf("%0d unknown bits", unknowns);
      end else if (mismatches > 0) begin
        cause = $sformatf("%0d bits wrong", mismatches);
      end
      verdict = (cause == "") ? "pass" : {"FAIL ", cause};
      if (cause == "") begin
        passed++;
      end

      $display({pad($sformatf("scan_in[%0d] -> scan_out[%0d]", start[c], c), 28),
                pad($sformatf("%0d", length[c]), 8),
                pad((delay < 0) ? "-" : $sformatf("%0d", delay), 8),
                pad(polarity_name(inverting[c]), 15),
                pad(polarity_name(polarity), 15),
                verdict});
    end

    $display("");
    $display("scan shift: %0d of %0d chains pass, %0d shift cycles of %.1f ns, longest chain %0d",
             passed, CHAINS, cycles, PERIOD_NS, longest);
    if (passed == CHAINS) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
    end
  endfunction

  // ===========================================================================
  // Table columns
  // ===========================================================================
  function automatic string pad(string text, int width);
    string padded;
    padded = text;
    while (padded.len() < width) begin
      padded = {padded, " "};
    end
    return padded;
  endfunction

  function automatic string polarity_name(int polarity);
    if (polarity < 0) begin
      return "-";
    end
    return polarity ? "inverting" : "non-inverting";
  endfunction

endmodule
