module scan_shift_tb;

  localparam int CHAINS = 4;
  localparam real PERIOD_NS = 10.0;
  localparam int COMPARED_BITS = 128;

  // CHAIN LIST
  // Each chain's length and its number of inversions come from the chain list as plusargs.
  int length[CHAINS];
  int inversions[CHAINS];
  int longest = 0;

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c]) ||
          !$value$plusargs($sformatf("inversions%0d=%%d", c), inversions[c])) begin
        $fatal(1, "no length or inversion count for chain %0d", c);
      end
      if (length[c] > longest) begin
        longest = length[c];
      end
    end
  end

  // SHIFT MODE
  // Both clocks run at the shift period in phase, resets are held inactive and scan_en is high.
  logic                core_clk = 1'b0;
  logic                ring_clk = 1'b0;
  logic [CHAINS-1:0]   scan_in = '0;
  logic [CHAINS-1:0]   scan_out;

  always #(PERIOD_NS * 0.5 * 1ns) core_clk = ~core_clk;
  always #(PERIOD_NS * 0.5 * 1ns) ring_clk = ~ring_clk;

  `SCAN_DUT dut (
    .core_clk   (core_clk),
    .core_rst_n (1'b1),
    .ring_clk   (ring_clk),
    .ring_rst_n (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // PATTERN
  // Every chain takes its own 16-bit LFSR sequence, so that swapped chains also show.
  logic [15:0] lfsr[CHAINS];
  logic        sent[CHAINS][$];
  int          cycle = 0;
  int          compared[CHAINS];
  int          mismatches[CHAINS];
  int          first_mismatch[CHAINS];

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      lfsr[c] = 16'hACE1 ^ 16'(c * 16'h1357);
      first_mismatch[c] = -1;
    end
  end

  // Inputs change and outputs are sampled between rising edges. The bit sent in cycle n
  // must leave the chain in cycle n + length, inverted once per inversion.
  always @(negedge core_clk) begin
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] > 0 && cycle >= length[c] && compared[c] < COMPARED_BITS) begin
        logic expected;
        expected = sent[c][cycle - length[c]] ^ inversions[c][0];
        compared[c]++;
        if (scan_out[c] !== expected) begin
          mismatches[c]++;
          if (first_mismatch[c] < 0) begin
            first_mismatch[c] = cycle;
            $error("chain %0d: scan_out is %b in cycle %0d, expected %b", c, scan_out[c], cycle, expected);
          end
        end
      end
      scan_in[c] = lfsr[c][0];
      sent[c].push_back(lfsr[c][0]);
      lfsr[c] = {lfsr[c][0] ^ lfsr[c][2] ^ lfsr[c][3] ^ lfsr[c][5], lfsr[c][15:1]};
    end
    cycle++;
  end

  // RESULT
  initial begin
    int failed;
    #(1ns);
    wait (cycle == longest + COMPARED_BITS + 1);
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: %0d flops, %0d inversions, %0d bits compared, %0d wrong, first wrong in cycle %0d",
               c, length[c], inversions[c], compared[c], mismatches[c], first_mismatch[c]);
      if (length[c] == 0 || compared[c] != COMPARED_BITS || mismatches[c] != 0) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN SHIFT CHECK PASS: %0d chains intact", CHAINS);
    end else begin
      $display("SCAN SHIFT CHECK FAIL: %0d of %0d chains broken", failed, CHAINS);
      $error("scan shift check failed");
    end
    $finish;
  end

endmodule
