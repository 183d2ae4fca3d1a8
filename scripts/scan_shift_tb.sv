// Scan shift of every chain of a placed netlist against its traced length.
`timescale 1ns / 10ps

module scan_shift_tb;

  localparam real PERIOD = 40.0;  // shift mode, 25 MHz
  localparam int PATTERN = 40;
  localparam int DEPTH = 4096;

  logic clock = 1'b0;
  logic reset_n = 1'b0;
  logic [7:0] samples [DEPTH];

  `include "scan_chains.svh"

  always #(PERIOD / 2) clock = ~clock;

  // 0011 four times, then a one whose place differs between chains
  function automatic logic pattern_bit(int chain, int index);
    if (index < 16) return index % 4 >= 2;
    return index == 16 + 3 * chain;
  endfunction

  function automatic int find_lag(int chain, int cycles);
    bit match;
    for (int lag = 0; lag + PATTERN <= cycles; lag++) begin
      match = 1;
      for (int index = 0; index < PATTERN; index++)
        if (samples[lag + index][chain] !== (pattern_bit(chain, index) ^ inverted[chain])) match = 0;
      if (match) return lag;
    end
    return -1;
  endfunction

  initial begin
    int cycles;
    int lag;
    int failures;

    chain_table();
    cycles = PATTERN + 8;
    for (int chain = 0; chain < CHAINS; chain++)
      if (length[chain] + PATTERN + 8 > cycles) cycles = length[chain] + PATTERN + 8;
    if (cycles > DEPTH) $fatal(1, "FAIL chains longer than %0d cycles", DEPTH - PATTERN - 8);

    // RESET
    scan_in = '0;
    repeat (4) @(negedge clock);
    reset_n = 1'b1;
    repeat (4) @(negedge clock);

    // SHIFT
    // The inputs change on the falling edge, and the outputs are sampled
    // just ahead of the next rising edge.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = cycle < PATTERN ? pattern_bit(chain, cycle) : 1'b0;
      #(PERIOD / 2 - 1.0);
      samples[cycle] = 8'(scan_out);
      @(negedge clock);
    end

    // CHECK
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lag = find_lag(chain, cycles);
      if (lag == length[chain])
        $display("chain %0d  length %0d  flops %0d  lockups %0d  PASS", chain, length[chain],
                 flops[chain], lockups[chain]);
      else begin
        failures++;
        if (lag < 0) $display("FAIL chain %0d: pattern not seen at scan_out[%0d] within %0d cycles", chain,
                              chain, cycles);
        else $display("FAIL chain %0d: pattern seen after %0d cycles, length is %0d", chain, lag,
                      length[chain]);
      end
    end
    if (failures) $display("SCAN FAIL");
    else $display("SCAN PASS");
    $finish;
  end

endmodule
