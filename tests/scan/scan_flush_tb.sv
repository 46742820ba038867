// ---------------------------------------------------------------------------
// scan_flush_tb.sv : scan shift through both chains of the lane netlist
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int CHAINS     = 2;
  localparam int EXTRA_BITS = 256;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        in_valid = 1'b0;
  logic [36:0] in_sym = '0;
  logic        in_acc_flip = 1'b0;
  logic        in_tab_flip = 1'b0;
  logic        out_valid;
  logic [71:0] out_llr;
  logic        tw_valid = 1'b0;
  logic        tw_page = 1'b0;
  logic [1:0]  tw_dim = '0;
  logic [3:0]  tw_sc = '0;
  logic [45:0] tw_data = '0;
  logic        st_valid;
  logic        st_pilot;
  logic [15:0] st_count;
  logic [19:0] st_sqerr;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [1:0]  scan_in = '0;
  logic [1:0]  scan_out;

  sdm_lane dut (.*);

  // Shift clock, 100 MHz
  always #5 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Chain lengths
  // ---------------------------------------------------------------------------
  int length [CHAINS];
  int longest;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain]) || length[chain] < 1) begin
        $display("BENCH FAIL: no +length%0d", chain);
        $finish;
      end
    end
    longest = length[0] > length[1] ? length[0] : length[1];
  end

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------
  // Every SDFH stage inverts, so a chain of odd length returns the complement.
  // Each cycle keeps one word with a bit a chain. Verilator 5.046 mixed up
  // the entries of an array of queues indexed in such a loop in the top's
  // five-chain bench.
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
      logic [CHAINS-1:0] word;
      @(negedge clk);
      word = CHAINS'($urandom);
      pattern.push_back(word);
      scan_in = word;
      @(posedge clk);
      #1;
      seen.push_back(scan_out);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      bit inverted;
      inverted = length[chain] % 2;
      for (int cycle = length[chain] - 1; cycle < cycles; cycle++) begin
        logic expected;
        logic observed;
        expected = pattern[cycle - length[chain] + 1][chain] ^ inverted;
        observed = seen[cycle][chain];
        checked++;
        ones += expected;
        if (observed !== expected) begin
          if (errors < 10) begin
            $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                     observed, expected);
          end
          errors++;
        end
      end
      $display("chain %0d: %0d flops, %s, %0d bits compared", chain, length[chain],
               inverted ? "inverted" : "true", cycles - length[chain] + 1);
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
