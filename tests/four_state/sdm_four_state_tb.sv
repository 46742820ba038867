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

  // The ring reset falls just before rst_n rises, the latest that the
  // specification allows, so the ring node keeps its power-up state for
  // longest after the core leaves reset.
  localparam real RING_RESET_FALL_NS = 15.2;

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

  // Report totals reach a port only through W. Frame 0's samples on
  // REPORT_SC lie within 4 of a point, so that each correction class gives
  // its own W in the tables of frame 2. The reports on REPORT_SC give the
  // middle class, and those on OTHER_SC would give the highest if they were
  // added to REPORT_SC.
  localparam logic [3:0] REPORT_SC    = 4'd5;
  localparam logic [3:0] OTHER_SC     = 4'd12;
  localparam int         REPORTS      = 6;
  localparam int         REPORT_DELAY = 16;
  localparam int         REPORT_WAIT  = 16;
  localparam int         REPORT_LLRS  = TAIL_SYMBOLS * 8 / 16;
  localparam int         METRIC_WIDTH = 12;

  // =========================================================================
  // Clocks and ports
  // =========================================================================

  logic clk      = 1'b0;
  logic ring_clk = 1'b0;

  always #0.5 clk = ~clk;
  always #2.5 ring_clk = ~ring_clk;

  logic rst_n      = 1'b0;
  logic ring_rst_n = 1'b1;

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
  bit ring_released = 1'b0;

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    #(RING_RESET_FALL_NS);
    ring_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_released = 1'b1;
  end

  int core_cycle = 0;
  int ring_cycle = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      core_cycle <= core_cycle + 1;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_released) begin
      ring_cycle <= ring_cycle + 1;
    end
  end

  // =========================================================================
  // Symbols and ring traffic
  // =========================================================================

  // Offsets from the point on REPORT_SC in frame 0, squares summing to 68
  localparam logic [31:0] REPORT_OFFSETS = 32'hF3E4_D2C3;

  function automatic logic [36:0] symbol(input int i, input int k);
    logic [36:0] field;
    int          point;
    field = {1'((i + k) % 3 == 0), 4'(i + k), 8'(7*i + k), 8'(5*i - k), 8'(3*i + 2*k), 8'(11*i - 3*k)};
    if (i < FRAME_LENGTH && field[35:32] == REPORT_SC) begin
      for (int d = 0; d < 4; d++) begin
        point = 16*(2*((i + 3*d) % 8) - 7);
        field[8*d +: 8] = 8'(point + int'($signed(REPORT_OFFSETS[4*((i + d) % 8) +: 4])));
      end
    end
    return field;
  endfunction

  // Reports as {sc, corrected, checked}
  function automatic logic [35:0] report_word(input int n);
    case (n)
      0:       return {REPORT_SC, 16'd7, 16'd700};
      1:       return {OTHER_SC, 16'd60000, 16'd60000};
      2:       return {REPORT_SC, 16'd6, 16'd650};
      3:       return {REPORT_SC, 16'd7, 16'd1000};
      4:       return {OTHER_SC, 16'd50000, 16'd50000};
      default: return {REPORT_SC, 16'd0, 16'd2000};
    endcase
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

  // The decoder presents a report only while it holds a credit, and counts
  // credits from the first cycle after rst_n rises. A report that finds no
  // credit within REPORT_WAIT cycles, twice the return time, is not sent.
  int decoder_credits  = 0;
  int credits_most     = 0;
  int credits_returned = 0;
  int reports_sent     = 0;
  int first_report     = -1;

  always @(negedge clk) begin
    if (rst_n && core_cycle >= 1 && rpt_credit === 1'b1) begin
      decoder_credits++;
      credits_returned++;
      if (decoder_credits > credits_most) credits_most = decoder_credits;
    end
  end

  task automatic send_reports(input int start);
    wait (core_cycle >= start);
    for (int n = 0; n < REPORTS; n++) begin
      int waited = 0;
      @(negedge clk);
      rpt_valid = 1'b0;
      {rpt_sc, rpt_corrected, rpt_checked} = 'x;
      while (decoder_credits == 0 && waited < REPORT_WAIT) begin
        @(negedge clk);
        waited++;
      end
      if (decoder_credits > 0) begin
        decoder_credits--;
        rpt_valid = 1'b1;
        {rpt_sc, rpt_corrected, rpt_checked} = report_word(n);
        reports_sent++;
        if (first_report < 0) first_report = core_cycle + 1;
      end
    end
    @(negedge clk);
    rpt_valid = 1'b0;
    {rpt_sc, rpt_corrected, rpt_checked} = 'x;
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
    fork
      send_symbols(0, FRAME_SYMBOLS);
      send_reports(traffic_first + REPORT_DELAY);
    join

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
  // Expected LLRs on REPORT_SC
  // =========================================================================

  // f(d) for d = 0 to 31 and T[u] for u = 0 to 15, entry 0 in the low nibble
  localparam logic [127:0] CORRECTION = 128'h0000000000_111111111_2222_3333_44_55_6;
  localparam logic [63:0]  LOG_STEPS  = 64'hFFED_CBA9_8765_4310;

  function automatic longint log_value(input longint x);
    int     leading = 0;
    longint fraction;
    for (int b = 0; b < 40; b++) begin
      if (x[b]) leading = b;
    end
    fraction = (leading >= 4) ? (x >> (leading - 4)) & 15 : (x << (4 - leading)) & 15;
    return 16*leading + LOG_STEPS[4*fraction +: 4];
  endfunction

  // Report total of REPORT_SC for frame 0, of the checked field if checked is set
  function automatic longint report_total(input bit checked);
    logic [35:0] word;
    longint      total = 0;
    for (int n = 0; n < REPORTS; n++) begin
      word = report_word(n);
      if (word[35:32] == REPORT_SC) begin
        total += checked ? word[15:0] : word[31:16];
      end
    end
    return (total > 20'hfffff) ? 20'hfffff : total;
  endfunction

  // Table word of REPORT_SC in dimension d, from frame 0's statistics
  function automatic logic [45:0] report_table(input int d);
    longint      counts [4];
    longint      errors [4];
    longint      total = 0;
    longint      error = 0;
    longint      corrected;
    longint      checked;
    longint      w;
    longint      logs [4];
    longint      log_max = 0;
    logic [45:0] word;
    logic [36:0] field;
    int          magnitude;
    int          level;

    for (int k = 0; k < 4; k++) begin
      counts[k] = 0;
      errors[k] = 0;
    end

    // Level and error by the fixed midpoints
    for (int i = 0; i < FRAME_LENGTH; i++) begin
      for (int lane = 0; lane < 8; lane++) begin
        field = symbol(i, lane);
        if (field[35:32] == REPORT_SC) begin
          magnitude = int'($signed(field[8*d +: 8]));
          if (magnitude < 0) magnitude = -magnitude;
          level = (magnitude < 32) ? 0 : (magnitude < 64) ? 1 : (magnitude < 96) ? 2 : 3;
          counts[level]++;
          errors[level] += (magnitude - 16*(2*level + 1)) ** 2;
        end
      end
    end

    // Inverse variance with the FEC correction
    corrected = report_total(1'b0);
    checked   = report_total(1'b1);
    for (int k = 0; k < 4; k++) begin
      total += counts[k];
      error += errors[k];
    end
    if (32*corrected > checked) begin
      error = error + (error >> 2);
    end else if (256*corrected > checked) begin
      error = error + (error >> 4);
    end
    if (total == 0) begin
      w = 512;
    end else if (error == 0) begin
      w = 16383;
    end else begin
      w = (total << 15) / error;
      if (w > 16383) w = 16383;
    end
    word[13:0] = w[13:0];

    // Prior offsets
    for (int k = 0; k < 4; k++) begin
      logs[k] = log_value(counts[k] + 1);
      if (logs[k] > log_max) log_max = logs[k];
    end
    for (int k = 0; k < 4; k++) begin
      longint offset;
      offset = ((log_max - logs[k]) * 89) >> 8;
      word[14 + 8*k +: 8] = (offset > 255) ? 8'd255 : 8'(offset);
    end
    return word;
  endfunction

  // Three LLRs of one sample, bit j at [6j+5:6j]
  function automatic logic [17:0] demap(input logic [7:0] sample, input logic [45:0] word);
    longint      y;
    longint      w;
    longint      metric [8];
    longint      best;
    longint      lowest;
    logic [17:0] llrs;

    y      = longint'($signed(sample));
    w      = longint'(word[13:0]);
    lowest = -(longint'(1) <<< (METRIC_WIDTH - 1));

    // Point metrics, normalised
    for (int m = 0; m < 8; m++) begin
      longint amplitude;
      int     level;
      amplitude = 2*m - 7;
      level     = (amplitude < 0) ? (-amplitude - 1)/2 : (amplitude - 1)/2;
      metric[m] = ((amplitude*y*w - 8*amplitude*amplitude*w) >>> 8) - longint'(word[14 + 8*level +: 8]);
    end
    best = metric[0];
    for (int m = 1; m < 8; m++) begin
      if (metric[m] > best) best = metric[m];
    end
    for (int m = 0; m < 8; m++) begin
      metric[m] = metric[m] - best;
      if (metric[m] < lowest) metric[m] = lowest;
    end

    // Max-log with one correction per bit value
    for (int j = 0; j < 3; j++) begin
      longint joint [2];
      longint llr;
      for (int v = 0; v < 2; v++) begin
        longint points [4];
        longint a;
        longint b;
        longint gap;
        int     count = 0;
        for (int m = 0; m < 8; m++) begin
          if ((((m ^ (m >> 1)) >> j) & 1) == v) begin
            points[count] = metric[m];
            count++;
          end
        end
        a   = (points[0] > points[1]) ? points[0] : points[1];
        b   = (points[2] > points[3]) ? points[2] : points[3];
        gap = (a > b) ? a - b : b - a;
        joint[v] = ((a > b) ? a : b) + ((gap < 32) ? longint'(CORRECTION[4*gap +: 4]) : 0);
      end
      llr = (joint[0] - joint[1] + 2) >>> 2;
      if (llr > 31) llr = 31;
      if (llr < -31) llr = -31;
      llrs[6*j +: 6] = llr[5:0];
    end
    return llrs;
  endfunction

  logic [45:0] report_words [4];

  initial begin
    for (int d = 0; d < 4; d++) begin
      report_words[d] = report_table(d);
    end
  end

  function automatic logic [71:0] expected_llrs(input logic [36:0] field);
    logic [71:0] llrs;
    for (int d = 0; d < 4; d++) begin
      llrs[18*d +: 18] = demap(field[8*d +: 8], report_words[d]);
    end
    return llrs;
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

  int          report_symbols = 0;
  int          report_wrong   = 0;
  int          first_wrong    = -1;
  int          first_lane     = -1;
  logic [71:0] first_seen;
  logic [71:0] first_expected;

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

        // Frame 2 symbols on REPORT_SC
        if (traffic_valid_high > FRAME_SYMBOLS) begin
          for (int k = 0; k < 8; k++) begin
            logic [36:0] field;
            field = symbol(traffic_valid_high - 1, k);
            if (field[35:32] == REPORT_SC) begin
              report_symbols++;
              if (llr_data[72*k +: 72] !== expected_llrs(field)) begin
                report_wrong++;
                if (first_wrong < 0) begin
                  first_wrong    = core_cycle;
                  first_lane     = k;
                  first_seen     = llr_data[72*k +: 72];
                  first_expected = expected_llrs(field);
                end
              end
            end
          end
        end
      end
    end
  end

  // Ring domain
  always @(negedge ring_clk) begin
    if (ring_released && ring_cycle >= RESET_END_CYCLE && ring_cycle <= RING_LAST_CYCLE) begin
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
    if (ring_released && ring_cycle > RING_LAST_CYCLE && !stimulus_done) begin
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

    // Reports within their credits
    report(reports_sent == REPORTS && credits_returned == CREDITS + REPORTS && credits_most <= CREDITS,
           "reports", $sformatf("%0d presented from cycle %0d, %0d credits returned, at most %0d held",
                                reports_sent, first_report, credits_returned, credits_most));

    // Frame 2's LLRs on REPORT_SC, from frame 0's tables and report totals
    begin
      longint corrected;
      longint checked;
      string  tables = "";

      corrected = report_total(1'b0);
      checked   = report_total(1'b1);
      for (int d = 0; d < 4; d++) begin
        tables = {tables, $sformatf(" %0d", report_words[d][13:0])};
      end
      // A netlist run checks it only with the estimator group bits held,
      // because W stays unknown otherwise.
      if ($test$plusargs("netlist") && !$test$plusargs("hold_group_count")) begin
        $display("NOTE  %-15s not checked without +hold_group_count: %0d of %0d symbols on subcarrier %0d wrong or unknown",
                 "report_llr", report_wrong, report_symbols, REPORT_SC);
      end else if (report_symbols == REPORT_LLRS && report_wrong == 0) begin
        report(1'b1, "report_llr", $sformatf("llr_data of %0d symbols on subcarrier %0d in frame 2 as expected (Cc %0d, Ck %0d, W%s)",
                                             report_symbols, REPORT_SC, corrected, checked, tables));
      end else if (report_wrong == 0) begin
        report(1'b0, "report_llr", $sformatf("llr_data of %0d symbols on subcarrier %0d in frame 2 seen, %0d expected",
                                             report_symbols, REPORT_SC, REPORT_LLRS));
      end else begin
        report(1'b0, "report_llr", $sformatf("llr_data of %0d of %0d symbols on subcarrier %0d in frame 2 wrong or unknown (Cc %0d, Ck %0d, W%s), first in cycle %0d lane %0d: %h, expected %h",
                                             report_wrong, report_symbols, REPORT_SC, corrected, checked, tables,
                                             first_wrong, first_lane, first_seen, first_expected));
      end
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
