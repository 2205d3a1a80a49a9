// ============================================================================
// scan_shift_bench.sv
// Flush and random shift through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_bench #(
  parameter int  CHAINS = 5,
  parameter real PERIOD = 10.0
) (
  output logic              clock,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int MAX_CYCLES = 4096;

  int   length   [CHAINS];
  bit   inverted [CHAINS];
  bit   pattern  [CHAINS][MAX_CYCLES];
  logic observed [CHAINS][MAX_CYCLES];
  int   errors   [CHAINS];
  int   checked  [CHAINS];

  string table_path;
  int    table_file;
  int    chain;
  int    chain_length;
  int    chain_inverted;
  int    longest;
  int    cycles;
  int    failed;
  int    shift;
  int    matched;
  bit    polarity;
  logic [15:0] lfsr;

  initial begin
    clock   = 1'b0;
    scan_in = '0;

    // chain table: index, length, output inverted
    if (!$value$plusargs("chains=%s", table_path)) begin
      $display("scan_shift: FAIL, no +chains=FILE");
      $finish;
    end
    for (int index = 0; index < CHAINS; index++)
      length[index] = -1;
    table_file = $fopen(table_path, "r");
    while ($fscanf(table_file, "%d %d %d\n", chain, chain_length, chain_inverted) == 3) begin
      length[chain]   = chain_length;
      inverted[chain] = chain_inverted[0];
    end
    $fclose(table_file);

    longest = 0;
    for (int index = 0; index < CHAINS; index++) begin
      if (length[index] < 0) begin
        $display("scan_shift: FAIL, chain %0d missing from %s", index, table_path);
        $finish;
      end
      if (length[index] > longest)
        longest = length[index];
    end
    cycles = 2 * longest + 32;

    // flush pattern 0011 for one chain length, then a different LFSR stream
    // in each chain, so that a swapped or shortened chain cannot match
    for (int index = 0; index < CHAINS; index++) begin
      lfsr = 16'hACE1 ^ 16'(index * 16'h1F35);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (cycle < longest + 4) begin
          pattern[index][cycle] = cycle[1];
        end else begin
          pattern[index][cycle] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
      end
    end

    // Inputs change and outputs are sampled while the clock is low, when every
    // exit lockup latch is open.
    for (int index = 0; index < CHAINS; index++)
      scan_in[index] = pattern[index][0];
    for (int cycle = 1; cycle < cycles; cycle++) begin
      #(PERIOD / 2) clock = 1'b1;
      #(PERIOD / 2) clock = 1'b0;
      #(PERIOD / 10);
      for (int index = 0; index < CHAINS; index++) begin
        observed[index][cycle] = scan_out[index];
        if (cycle >= length[index]) begin
          checked[index]++;
          if (scan_out[index] !== (pattern[index][cycle - length[index]] ^ inverted[index]))
            errors[index]++;
        end
        scan_in[index] = pattern[index][cycle];
      end
    end

    // Results, with the delay that a failing chain shows
    failed = 0;
    for (int index = 0; index < CHAINS; index++) begin
      if (errors[index] == 0) begin
        $display("scan_shift: chain %2d  length %4d  output %-8s  %4d bits  pass", index, length[index],
                 inverted[index] ? "inverted" : "true", checked[index]);
        continue;
      end
      failed++;
      $display("scan_shift: chain %2d  length %4d  output %-8s  %4d bits  %0d mismatches", index, length[index],
               inverted[index] ? "inverted" : "true", checked[index], errors[index]);
      for (shift = 1; shift < cycles / 2; shift++) begin
        for (int sense = 0; sense < 2; sense++) begin
          polarity = sense[0];
          matched = 0;
          for (int cycle = shift; cycle < cycles; cycle++)
            if (observed[index][cycle] === (pattern[index][cycle - shift] ^ polarity))
              matched++;
          if (matched == cycles - shift)
            $display("scan_shift: chain %2d  behaves as length %0d, output %s", index, shift,
                     polarity ? "inverted" : "true");
        end
      end
    end
    $display("scan_shift: %0d chains, %0d cycles, %s", CHAINS, cycles, failed != 0 ? "FAIL" : "PASS");
    $finish;
  end

endmodule
