// ---------------------------------------------------------------------------
// sdm_four_state_tb.sv : four-state reset check of sdm_top
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module sdm_four_state_tb;

  // =========================================================================
  // Reset lengths and check windows
  // =========================================================================

  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 4;

  // Cycles are counted from the first rising edge after the pin rises. A
  // reset ends in the third or fourth cycle, so checks start at the fourth.
  localparam int RESET_END_CYCLE = 4;
  localparam int CORE_LAST_CYCLE = 400;
  localparam int RING_LAST_CYCLE = 80;

  localparam int CREDIT_FIRST = 200;
  localparam int CREDIT_LAST  = 300;
  localparam int CREDITS      = 4;

  // Every register is then read once over the ring. A read returns a copy
  // at most 400 ns old, which by then was taken after the core reset.
  localparam int REGISTERS  = 9;
  localparam int READ_FIRST = RING_LAST_CYCLE + 4;
  localparam int READ_LAST  = READ_FIRST + 3*REGISTERS + 4;

  // FRAME_LEN is then written to its minimum, and symbols follow once the
  // write is in effect. Two whole frames and a short third one are sent.
  localparam int FRAME_LENGTH  = 384;
  localparam int FRAME_WRITE   = READ_LAST + 1;
  localparam int FRAME_SYMBOLS = 2*FRAME_LENGTH;
  localparam int TAIL_SYMBOLS  = 16;
  localparam int SYMBOLS       = FRAME_SYMBOLS + TAIL_SYMBOLS;
  localparam int LLR_LATENCY   = 18;

  // A pilot count that missed its reset shows in frame 0's counts, and
  // report totals that missed theirs in the tables that frame 2 uses. Frame
  // 0's counts reach PILOT0 to PILOT3 within 320 cycles of the start of
  // frame 1, and they are read back before frame 2 starts, because its
  // first symbol brings frame 1's counts.
  localparam int ESTIMATOR_CYCLES = 320;
  localparam int COPY_AGE_NS      = 400;
  localparam int FRAME_REGISTERS  = 6;

  // =========================================================================
  // Clocks and ports
  // =========================================================================

  logic clk      = 1'b0;
  logic ring_clk = 1'b0;

  always #0.5 clk = ~clk;
  always #2.5 ring_clk = ~ring_clk;

  logic rst_n      = 1'b0;
  logic ring_rst_n = 1'b0;

  // Data inputs are unknown whenever their valid is low, so a control
  // output that follows data while its valid is low is caught as well.
  logic         sym_valid     = 1'b0;
  logic [295:0] sym_data      = 'x;
  logic         rpt_valid     = 1'b0;
  logic [3:0]   rpt_sc        = 'x;
  logic [15:0]  rpt_corrected = 'x;
  logic [15:0]  rpt_checked   = 'x;
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_in_data  = 'x;

  logic         llr_valid;
  logic [575:0] llr_data;
  logic         rpt_credit;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic [4:0]   scan_out;

  sdm_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .sym_valid      (sym_valid),
    .sym_data       (sym_data),
    .llr_valid      (llr_valid),
    .llr_data       (llr_data),
    .rpt_valid      (rpt_valid),
    .rpt_sc         (rpt_sc),
    .rpt_corrected  (rpt_corrected),
    .rpt_checked    (rpt_checked),
    .rpt_credit     (rpt_credit),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (5'b00000),
    .scan_out       (scan_out)
  );

  // =========================================================================
  // Resets
  // =========================================================================

  // Each pin is released on a falling edge after exactly its minimum number
  // of rising edges with the pin low.
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  end

  int core_cycle = 0;
  int ring_cycle = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      core_cycle <= core_cycle + 1;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n) begin
      ring_cycle <= ring_cycle + 1;
    end
  end

  // =========================================================================
  // Symbols and ring traffic
  // =========================================================================

  function automatic logic [36:0] symbol(input int i, input int k);
    return {1'((i + k) % 3 == 0), 4'(i + k), 8'(7*i + k), 8'(5*i - k), 8'(3*i + 2*k), 8'(11*i - 3*k)};
  endfunction

  // Each access is a header for this node and a data word, then one idle cycle
  task automatic ring_access(input logic [15:0] header, input logic [15:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = header;
    @(negedge ring_clk);
    ring_in_data  = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = 'x;
  endtask

  task automatic send_symbols(input int first, input int count);
    for (int i = first; i < first + count; i++) begin
      @(negedge clk);
      sym_valid = 1'b1;
      for (int k = 0; k < 8; k++) begin
        sym_data[37*k +: 37] = symbol(i, k);
      end
    end
    @(negedge clk);
    sym_valid = 1'b0;
    sym_data  = 'x;
  endtask

  int traffic_first = -1;
  int frame1_first  = -1;
  int frame2_first  = -1;
  int read2_first   = -1;
  int read2_last    = -1;
  int traffic_last  = -1;
  bit stimulus_done = 1'b0;

  initial begin
    wait (ring_cycle == READ_FIRST);
    for (int address = 0; address < REGISTERS; address++) begin
      ring_access({8'h00, 8'(address)}, 16'h0000);
    end

    wait (ring_cycle == FRAME_WRITE);
    ring_access({8'h80, 8'd2}, 16'(FRAME_LENGTH));

    // Frames 0 and 1
    #(COPY_AGE_NS);
    traffic_first = core_cycle + 1;
    frame1_first  = traffic_first + FRAME_LENGTH;
    send_symbols(0, FRAME_SYMBOLS);

    // Frame 0's pilot counts
    wait (core_cycle >= frame1_first + ESTIMATOR_CYCLES);
    #(COPY_AGE_NS);
    read2_first = ring_cycle + 1;
    for (int address = 3; address < 3 + FRAME_REGISTERS; address++) begin
      ring_access({8'h00, 8'(address)}, 16'h0000);
    end
    read2_last = ring_cycle + 4;

    // Frame 2 on the tables of frame 0
    wait (ring_cycle >= read2_last);
    frame2_first = core_cycle + 1;
    send_symbols(FRAME_SYMBOLS, TAIL_SYMBOLS);
    traffic_last = frame2_first + TAIL_SYMBOLS + LLR_LATENCY + 20;
    wait (core_cycle >= traffic_last && ring_cycle > read2_last);
    stimulus_done = 1'b1;
  end

  function automatic int frame0_pilots();
    int count = 0;
    logic [36:0] field;
    for (int i = 0; i < FRAME_LENGTH; i++) begin
      for (int k = 0; k < 8; k++) begin
        field = symbol(i, k);
        count += field[36];
      end
    end
    return count;
  endfunction

  function automatic string register_name(input int address);
    case (address)
      0:       return "ID";
      1:       return "CTRL";
      2:       return "FRAME_LEN";
      3:       return "STATUS";
      4:       return "FRAME_COUNT";
      default: return $sformatf("PILOT%0d", address - 5);
    endcase
  endfunction

  // STATUS has no fixed value after reset and is checked for known bits only
  function automatic logic [15:0] register_reset(input int address);
    case (address)
      0:       return 16'h5D40;
      1:       return 16'h0001;
      2:       return 16'd1024;
      default: return 16'h0000;
    endcase
  endfunction

  // =========================================================================
  // Observation
  // =========================================================================

  // Outputs are sampled on falling edges, half a cycle after they change.
  int llr_valid_unknown  = 0;
  int llr_valid_high     = 0;
  int rpt_credit_unknown = 0;
  int credits_inside     = 0;
  int credits_outside    = 0;
  int scan_core_unknown  = 0;
  int ring_valid_unknown = 0;
  int scan_ring_unknown  = 0;

  int first_llr_valid_unknown  = -1;
  int first_rpt_credit_unknown = -1;
  int first_ring_valid_unknown = -1;
  int first_scan_core_unknown  = -1;
  int first_scan_ring_unknown  = -1;
  int first_credit             = -1;
  int last_credit              = -1;

  // Words of both read-backs and of the FRAME_LEN write, in ring order
  localparam int RING_WORDS = 2*REGISTERS + 2 + 2*FRAME_REGISTERS;

  logic [15:0] ring_words [RING_WORDS];

  int ring_words_seen     = 0;
  int read_valid_unknown  = 0;

  int traffic_valid_unknown = 0;
  int traffic_valid_high    = 0;
  int traffic_data_unknown  = 0;
  int first_traffic_unknown = -1;

  // Core domain
  always @(negedge clk) begin
    if (rst_n && core_cycle >= RESET_END_CYCLE && core_cycle <= CORE_LAST_CYCLE) begin
      if ($isunknown(llr_valid)) begin
        llr_valid_unknown++;
        if (first_llr_valid_unknown < 0) first_llr_valid_unknown = core_cycle;
      end else if (llr_valid) begin
        llr_valid_high++;
      end

      if ($isunknown(rpt_credit)) begin
        rpt_credit_unknown++;
        if (first_rpt_credit_unknown < 0) first_rpt_credit_unknown = core_cycle;
      end

      if ($isunknown(scan_out[3:0])) begin
        scan_core_unknown++;
        if (first_scan_core_unknown < 0) first_scan_core_unknown = core_cycle;
      end
    end

    // Credits are counted from the first cycle after the rise
    if (rst_n && core_cycle >= 1 && core_cycle <= CORE_LAST_CYCLE && rpt_credit === 1'b1) begin
      if (core_cycle >= CREDIT_FIRST && core_cycle <= CREDIT_LAST) begin
        credits_inside++;
      end else begin
        credits_outside++;
      end
      if (first_credit < 0) first_credit = core_cycle;
      last_credit = core_cycle;
    end

    // LLRs of the known symbols
    if (rst_n && core_cycle > CORE_LAST_CYCLE && !stimulus_done) begin
      if ($isunknown(llr_valid)) begin
        traffic_valid_unknown++;
      end else if (llr_valid) begin
        traffic_valid_high++;
        if ($isunknown(llr_data)) begin
          traffic_data_unknown++;
          if (first_traffic_unknown < 0) first_traffic_unknown = core_cycle;
        end
      end
    end
  end

  // Ring domain
  always @(negedge ring_clk) begin
    if (ring_rst_n && ring_cycle >= RESET_END_CYCLE && ring_cycle <= RING_LAST_CYCLE) begin
      if ($isunknown(ring_out_valid)) begin
        ring_valid_unknown++;
        if (first_ring_valid_unknown < 0) first_ring_valid_unknown = ring_cycle;
      end

      if ($isunknown(scan_out[4])) begin
        scan_ring_unknown++;
        if (first_scan_ring_unknown < 0) first_scan_ring_unknown = ring_cycle;
      end
    end

    // Words returned by the register reads
    if (ring_rst_n && ring_cycle > RING_LAST_CYCLE && !stimulus_done) begin
      if ($isunknown(ring_out_valid)) begin
        read_valid_unknown++;
      end else if (ring_out_valid) begin
        if (ring_words_seen < RING_WORDS) begin
          ring_words[ring_words_seen] = ring_out_data;
        end
        ring_words_seen++;
      end
    end
  end

  // =========================================================================
  // Verdict
  // =========================================================================

  int failures = 0;

  task automatic report(input bit passed, input string name, input string detail);
    $display("%s  %-15s %s", passed ? "PASS" : "FAIL", name, detail);
    if (!passed) failures++;
  endtask

  function automatic string unknown_text(input int cycles, input int first);
    if (cycles == 0) begin
      return "never unknown";
    end
    return $sformatf("unknown in %0d cycles, first in cycle %0d", cycles, first);
  endfunction

  // One register read of a read-back, checked against its expected value.
  // STATUS has no fixed value and is checked for known bits only.
  function automatic bit read_correct(input int word, input int address, input logic [15:0] expected);
    logic [15:0] header;
    logic [15:0] value;
    header = ring_words[word];
    value  = ring_words[word + 1];
    return header[14] === 1'b1 && header[7:0] === 8'(address) && !$isunknown(value)
           && (address == 3 || value === expected);
  endfunction

  initial begin
    wait (stimulus_done);
    @(negedge clk);

    $display("core cycles %0d to %0d after rst_n rises, ring cycles %0d to %0d after ring_rst_n rises",
             RESET_END_CYCLE, CORE_LAST_CYCLE, RESET_END_CYCLE, RING_LAST_CYCLE);

    // Control outputs
    report(llr_valid_unknown == 0, "llr_valid", unknown_text(llr_valid_unknown, first_llr_valid_unknown));
    report(rpt_credit_unknown == 0, "rpt_credit", unknown_text(rpt_credit_unknown, first_rpt_credit_unknown));
    report(ring_valid_unknown == 0, "ring_out_valid", unknown_text(ring_valid_unknown, first_ring_valid_unknown));
    report(scan_core_unknown == 0, "scan_out[3:0]", unknown_text(scan_core_unknown, first_scan_core_unknown));
    report(scan_ring_unknown == 0, "scan_out[4]", unknown_text(scan_ring_unknown, first_scan_ring_unknown));

    // No symbol was sent, so nothing may leave
    report(llr_valid_high == 0 && llr_valid_unknown == 0, "no_llr",
           $sformatf("llr_valid high in %0d cycles", llr_valid_high));

    // Initial credits
    report(credits_inside == CREDITS && credits_outside == 0, "credits",
           $sformatf("%0d in cycles %0d to %0d, %0d outside, first in cycle %0d, last in cycle %0d",
                     credits_inside, CREDIT_FIRST, CREDIT_LAST, credits_outside, first_credit, last_credit));

    // Known symbols give known LLRs
    report(traffic_valid_unknown == 0 && traffic_valid_high == SYMBOLS, "traffic_valid",
           $sformatf("%0d symbols sent from cycles %0d (frame 0), %0d (frame 1) and %0d (frame 2), llr_valid high in %0d cycles, unknown in %0d",
                     SYMBOLS, traffic_first, frame1_first, frame2_first, traffic_valid_high,
                     traffic_valid_unknown));
    if (traffic_data_unknown == 0) begin
      report(1'b1, "traffic_llr", "llr_data never unknown with llr_valid high");
    end else begin
      report(1'b0, "traffic_llr", $sformatf("llr_data unknown with llr_valid high in %0d cycles, first in cycle %0d",
                                            traffic_data_unknown, first_traffic_unknown));
    end

    // Ring words
    report(read_valid_unknown == 0 && ring_words_seen == RING_WORDS, "ring_reads",
           $sformatf("%0d words returned for %0d accesses, ring_out_valid unknown in %0d cycles",
                     ring_words_seen, RING_WORDS/2, read_valid_unknown));

    // Registers at their reset values
    begin
      string wrong   = "";
      int    correct = 0;

      for (int address = 0; address < REGISTERS && 2*address + 1 < ring_words_seen; address++) begin
        if (read_correct(2*address, address, register_reset(address))) begin
          correct++;
        end else begin
          wrong = {wrong, $sformatf(" %s %h", register_name(address), ring_words[2*address + 1])};
        end
      end
      // Icarus drops a string built by the conditional operator
      if (correct == REGISTERS) begin
        report(1'b1, "registers", $sformatf("%0d read at their reset values, STATUS known", correct));
      end else begin
        report(1'b0, "registers", $sformatf("%0d of %0d as expected, ring_out_data wrong or unknown:%s",
                                           correct, REGISTERS, wrong));
      end
    end

    // FRAME_LEN write served
    begin
      logic [15:0] header;
      header = ring_words[2*REGISTERS];
      report(ring_words_seen >= 2*REGISTERS + 2 && header[15:13] === 3'b110 && header[7:0] === 8'd2,
             "frame_len", $sformatf("write of %0d returned with header %h", FRAME_LENGTH, header));
    end

    // Frame count, status and frame 0's pilot counts
    begin
      string wrong    = "";
      int    correct  = 0;
      int    first;
      int    expected;

      first    = 2*REGISTERS + 2;
      expected = frame0_pilots();

      for (int n = 0; n < FRAME_REGISTERS && first + 2*n + 1 < ring_words_seen; n++) begin
        if (read_correct(first + 2*n, 3 + n, (3 + n == 4) ? 16'd1 : 16'(expected))) begin
          correct++;
        end else begin
          wrong = {wrong, $sformatf(" %s %h", register_name(3 + n), ring_words[first + 2*n + 1])};
        end
      end
      if (correct == FRAME_REGISTERS) begin
        report(1'b1, "frame_registers",
               $sformatf("read from ring cycle %0d: FRAME_COUNT 1, PILOT0 to PILOT3 %0d, STATUS known",
                         read2_first, expected));
      end else begin
        report(1'b0, "frame_registers",
               $sformatf("%0d of %0d as expected (FRAME_COUNT 1, PILOT %0d), ring_out_data wrong or unknown:%s",
                         correct, FRAME_REGISTERS, expected, wrong));
      end
    end

    // Data outputs carry no defined value until their first valid word
    $display("NOTE  %-15s checked only with llr_valid, %0d of 576 bits unknown at the end", "llr_data",
             $countbits(llr_data, 1'bx, 1'bz));
    $display("NOTE  %-15s not checked, %0d of 16 bits unknown", "ring_out_data",
             $countbits(ring_out_data, 1'bx, 1'bz));

    if (failures == 0) begin
      $display("FOUR-STATE PASS");
      $finish;
    end
    $display("FOUR-STATE FAIL");
    $fatal(1, "%0d four-state checks failed", failures);
  end

endmodule
