// Scan shift testbench

module scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 10.0;

  logic clock;
  logic scan_enable;

  // Chain table and the netlist under test, written by the chain trace
  `include "chains.svh"

  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  `include "dut.svh"

  // Search a little past the longest chain, and compare a window of bits
  // beyond it, so that a chain of any other length shows as a mismatch
  localparam int WINDOW = 256;
  localparam int SLACK = 64;

  function automatic int chain_length(int chain);
    return int'(CHAIN_LENGTHS[32 * chain +: 32]);
  endfunction

  function automatic int longest();
    int value = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      value = (chain_length(chain) > value) ? chain_length(chain) : value;
    end
    return value;
  endfunction

  localparam int SEARCH = longest() + SLACK;
  localparam int CYCLES = SEARCH + WINDOW;

  logic [CHAINS-1:0] pattern [CYCLES];
  logic [CHAINS-1:0] observed [CYCLES];

  initial begin
    clock = 0;
    forever begin
      #(PERIOD_NS / 2.0);
      clock = ~clock;
    end
  end

  // Fill the pattern from a 31-bit LFSR, one stream per chain
  task automatic make_pattern();
    logic [30:0] state [CHAINS];
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 31'h1234_5678 ^ (31'(chain + 1) * 31'h0101_0101);
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[cycle][chain] = state[chain][30];
        state[chain] = {state[chain][29:0], state[chain][30] ^ state[chain][27]};
      end
    end
  endtask

  // Count the bits that disagree with the pattern delayed by a given length
  function automatic int mismatches(int chain, int length, bit invert);
    int count = 0;
    for (int cycle = length; cycle < CYCLES; cycle++) begin
      if (observed[cycle][chain] !== (pattern[cycle - length][chain] ^ invert)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic bit agrees(int chain, int length, bit invert);
    for (int cycle = length; cycle < CYCLES; cycle++) begin
      if (observed[cycle][chain] !== (pattern[cycle - length][chain] ^ invert)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic string polarity(bit invert);
    if (invert) begin
      return "inverting";
    end
    return "not inverting";
  endfunction

  int errors;

  initial begin
    int found;
    int found_length;
    bit found_invert;
    errors = 0;
    scan_enable = 1;
    scan_in = '0;
    if (!CHAINS_TRACED) begin
      $display("scan: the chain trace failed, so the lengths below are not expected values");
      errors++;
    end
    make_pattern();
    $display("scan: %0d chains, shifting %0d cycles with scan_en high", CHAINS, CYCLES);

    // Drive and observe at the falling edge, away from the shift edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      observed[cycle] = scan_out;
      scan_in = pattern[cycle];
      if (cycle % 2000 == 0) begin
        $display("scan: cycle %0d of %0d", cycle, CYCLES);
      end
    end

    // Check every chain at its traced length, and find what it really is
    for (int chain = 0; chain < CHAINS; chain++) begin
      found = 0;
      found_length = -1;
      found_invert = 0;
      for (int length = 1; length <= SEARCH; length++) begin
        for (int invert = 0; invert < 2; invert++) begin
          if (agrees(chain, length, 1'(invert))) begin
            found++;
            found_length = length;
            found_invert = 1'(invert);
          end
        end
      end
      if (found == 1 && found_length == chain_length(chain) && found_invert == CHAIN_INVERTS[chain]) begin
        $display("scan: chain %0d: %0d flops, %s, as traced", chain, found_length,
                 polarity(found_invert));
      end else if (found == 1) begin
        $display("scan: FAIL: chain %0d shifts as %0d flops, %s, but the netlist traces %0d, %s", chain,
                 found_length, polarity(found_invert), chain_length(chain), polarity(CHAIN_INVERTS[chain]));
        errors++;
      end else begin
        $display("scan: FAIL: chain %0d passes no pattern of any length up to %0d (traced %0d, %0d bits wrong there)",
                 chain, SEARCH, chain_length(chain), mismatches(chain, chain_length(chain), CHAIN_INVERTS[chain]));
        errors++;
      end
    end

    if (errors == 0) begin
      $display("scan: PASS: %0d chains", CHAINS);
    end else begin
      $display("scan: FAIL: %0d of %0d chains", errors, CHAINS);
    end
    $finish;
  end

endmodule
