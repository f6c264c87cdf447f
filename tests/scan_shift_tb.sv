// Flushes a random pattern through every scan chain of a final netlist and finds each chain's length.
module scan_shift_tb;
`ifdef TOP
  localparam int CHAINS = 32;
`else
  localparam int CHAINS = 8;
`endif
  localparam int PATTERN = 256;
  localparam int LONGEST = 4096;
  localparam int CYCLES = LONGEST + PATTERN + LONGEST;

  logic clk = 0;
  logic scan_en = 1;
  logic test_mode = 1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

`ifdef TOP
  cgra_top dut (.clk(clk), .ev_clk(clk), .rst_n(1'b1), .ev_rst_n(1'b1), .scan_en(scan_en), .test_mode(test_mode),
                .scan_in(scan_in), .scan_out(scan_out));
`else
  cgra_tile dut (.clk(clk), .rst_n(1'b1), .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out));
`endif

  // Both clocks run together in shift mode, so the event flops shift behind their lockup latch.
  always #5 clk = ~clk;

  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  int flops;
  int limit;
  int failures = 0;
  int total = 0;

  initial begin
    if (!$value$plusargs("flops=%d", flops)) $fatal(1, "no +flops= given");
    if (!$value$plusargs("limit=%d", limit)) limit = LONGEST;

    // SHIFT
    // Zeros fill every chain first, then each chain gets its own random pattern, then zeros again.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      seen[cycle] = scan_out;
      if (cycle >= LONGEST && cycle < LONGEST + PATTERN) begin
        for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = 1'($urandom);
      end else begin
        scan_in = '0;
      end
      sent[cycle] = scan_in;
    end

    // CHAIN LENGTHS
    // A bit sent before edge c leaves after edge c + length - 1, inverted once for each flop.
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int length = 0;
      automatic int found = 0;
      for (int candidate = 1; candidate < LONGEST; candidate++) begin
        for (int polarity = 0; polarity < 2; polarity++) begin
          automatic bit same = 1;
          for (int cycle = LONGEST; cycle < LONGEST + PATTERN; cycle++) begin
            if ((sent[cycle][chain] ^ polarity[0]) !== seen[cycle + candidate][chain]) begin
              same = 0;
              break;
            end
          end
          if (same) begin
            found++;
            length = candidate;
            if (polarity != candidate % 2) begin
              $display("FAIL chain %0d: %0d flops but the pattern came out %0s", chain, candidate,
                       polarity ? "inverted" : "true");
              failures++;
            end
          end
        end
      end
      if (found != 1) begin
        $display("FAIL chain %0d: the pattern came out %0d times, not once", chain, found);
        failures++;
      end else if (length >= limit) begin
        $display("FAIL chain %0d: %0d flops, the limit is under %0d", chain, length, limit);
        failures++;
      end else begin
        $display("chain %0d: %0d flops", chain, length);
      end
      total += length;
    end

    if (total != flops) begin
      $display("FAIL chains hold %0d flops, the netlist has %0d scan flops", total, flops);
      failures++;
    end
    if (failures) $fatal(1, "SCAN SHIFT FAIL: %0d faults", failures);
    $display("SCAN SHIFT PASS: %0d chains, %0d flops", CHAINS, total);
    $finish;
  end
endmodule
