// ---------------------------------------------------------------------------
// scan_flush_top_tb.sv : scan shift through the five top chains
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

module scan_flush_top_tb;

  localparam int CHAINS     = 5;
  localparam int EXTRA_BITS = 256;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b1;
  logic         sym_valid = 1'b0;
  logic [295:0] sym_data = '0;
  logic         llr_valid;
  logic [575:0] llr_data;
  logic         rpt_valid = 1'b0;
  logic [3:0]   rpt_sc = '0;
  logic [15:0]  rpt_corrected = '0;
  logic [15:0]  rpt_checked = '0;
  logic         rpt_credit;
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [4:0]   scan_in = '0;
  logic [4:0]   scan_out;

  sdm_top dut (.*);

  // Both shift clocks at 100 MHz, in phase. Chain 4 is on ring_clk alone.
  always #5 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  // ---------------------------------------------------------------------------
  // Chain lengths
  // ---------------------------------------------------------------------------
  int length [CHAINS];
  int longest = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      int found;
      // A format built by $sformatf finds no plusarg in this five-pass loop
      // under Verilator 5.046, so every format is written out.
      case (chain)
        0:       found = $value$plusargs("length0=%d", length[chain]);
        1:       found = $value$plusargs("length1=%d", length[chain]);
        2:       found = $value$plusargs("length2=%d", length[chain]);
        3:       found = $value$plusargs("length3=%d", length[chain]);
        default: found = $value$plusargs("length4=%d", length[chain]);
      endcase
      if (found == 0 || length[chain] < 1) begin
        $display("BENCH FAIL: no +length%0d", chain);
        $finish;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------
  // Every SDFH stage inverts, the lanes' stages included, so a chain of odd
  // length returns the complement. Each cycle's bits of all chains are kept
  // as one word, because Verilator 5.046 mixes up per-chain queues indexed
  // by a loop variable in this block.
  logic [CHAINS-1:0] pattern [$];
  logic [CHAINS-1:0] seen [$];
  int errors = 0;
  int checked = 0;
  int ones = 0;

  initial begin
    int cycles;
    #1;
    cycles = longest + EXTRA_BITS;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      pattern.push_back(CHAINS'($urandom));
      scan_in = pattern[cycle];
      @(posedge clk);
      #1;
      seen.push_back(scan_out);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      logic inverted;
      int wrong;
      inverted = 1'(length[chain] % 2);
      wrong = 0;
      for (int cycle = length[chain] - 1; cycle < cycles; cycle++) begin
        logic expected;
        expected = pattern[cycle - length[chain] + 1][chain] ^ inverted;
        checked++;
        ones += int'(expected);
        if (seen[cycle][chain] !== expected) begin
          wrong++;
          if (errors < 10) begin
            $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                     seen[cycle][chain], expected);
          end
          errors++;
        end
      end
      $display("chain %0d: %0d flops, %s, %0d bits compared, %0d wrong", chain, length[chain],
               inverted ? "inverted" : "true", cycles - length[chain] + 1, wrong);
    end

    if (errors == 0 && ones > 0 && ones < checked) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d of %0d bits wrong", errors, checked);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #100ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
