// Shifts a known pattern through every scan chain of a netlist and checks it at the far end.
`timescale 1ns/10ps

module scan_shift_tb;
  import scan_chains::*;

  localparam real PERIOD  = 100.0;               // test clock, 10 MHz
  localparam int  PATTERN = 96;                  // bits checked at each scan output

  logic              clock = 1'b0;
  logic              test_mode = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  scan_dut dut (.*);

  always #(PERIOD / 2) clock = ~clock;

  // PATTERN
  // Alternating bits with a marker that differs by chain, so that a chain one flop long or short,
  // or a chain that ends at another chain's output, shows as a mismatch.
  function automatic logic pattern_bit(int chain, int index);
    if (index >= 24 && index < 32) begin
      return ((chain + 8'hA5) >> (index - 24)) & 1'b1;
    end
    if (index >= 56 && index < 60) begin
      return 1'b1;
    end
    return index[0];
  endfunction

  function automatic int longest();
    int result = 0;
    foreach (LENGTH[chain]) begin
      result = (LENGTH[chain] > result) ? LENGTH[chain] : result;
    end
    return result;
  endfunction

  logic seen [CHAINS][$];
  int   failures = 0;

  // SHIFT
  // A bit goes in on the falling edge and is shifted on the next rising edge. After shift k the
  // output of a chain of length L holds the bit put in before shift k - L + 1.
  initial begin
    automatic int cycles = longest() + PATTERN;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern_bit(chain, cycle);
      end
      @(posedge clock);
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain].push_back(scan_out[chain]);
      end
    end

    // CHECK
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int first_miss = -1;
      automatic int delay = -1;
      for (int index = 0; index < PATTERN; index++) begin
        if (seen[chain][LENGTH[chain] - 1 + index] !== (pattern_bit(chain, index) ^ INVERTED[chain]) && first_miss < 0) begin
          first_miss = index;
        end
      end
      for (int shift = 1; shift <= longest() + PATTERN / 2 && delay < 0; shift++) begin
        automatic int matched = 1;
        for (int index = 0; index < PATTERN / 2 && shift - 1 + index < seen[chain].size(); index++) begin
          if (seen[chain][shift - 1 + index] !== (pattern_bit(chain, index) ^ INVERTED[chain])) begin
            matched = 0;
            break;
          end
        end
        if (matched) begin
          delay = shift;
        end
      end
      if (first_miss < 0) begin
        $display("scan: chain %0d PASS, %0d bits out after exactly %0d shifts", chain, PATTERN, LENGTH[chain]);
      end else begin
        failures++;
        $error("scan: chain %0d FAIL, length %0d from the netlist, bit %0d of the pattern is %b at the output, expected %b; the pattern came out after %0s shifts",
               chain, LENGTH[chain], first_miss, seen[chain][LENGTH[chain] - 1 + first_miss], pattern_bit(chain, first_miss) ^ INVERTED[chain],
               delay < 0 ? "no number of" : $sformatf("%0d", delay));
      end
    end

    $display("SCAN SHIFT %s (%0d of %0d chains)", failures ? "FAIL" : "PASS", CHAINS - failures, CHAINS);
    $finish;
  end

endmodule
