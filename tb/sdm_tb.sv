// ---------------------------------------------------------------------------
// sdm_tb.sv : self-checking top-level testbench of the soft demapper
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module sdm_tb;

  import sdm_model_pkg::*;

  // =========================================================================
  // Clocks, ports and design
  // =========================================================================

  localparam real RING_PERIOD_NS = 5.0;
  localparam real READ_AGE_NS    = REGISTER_DELAY_NS + 15.0;
  localparam real WATCHDOG_NS    = 400000.0;
  localparam int  RESET_LAG      = 4;
  localparam real RING_STEP_NS   = 0.3;

  real  period_ns;
  real  ring_step = 0.0;
  logic clk      = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n      = 1'b0;
  logic ring_rst_n = 1'b0;

  logic         sym_valid     = 1'b0;
  logic [295:0] sym_data      = '0;
  logic         llr_valid;
  logic [575:0] llr_data;
  logic         rpt_valid     = 1'b0;
  logic [3:0]   rpt_sc        = '0;
  logic [15:0]  rpt_corrected = '0;
  logic [15:0]  rpt_checked   = '0;
  logic         rpt_credit;
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_in_data  = '0;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic [4:0]   scan_out;

  sdm_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .sym_valid     (sym_valid),
    .sym_data      (sym_data),
    .llr_valid     (llr_valid),
    .llr_data      (llr_data),
    .rpt_valid     (rpt_valid),
    .rpt_sc        (rpt_sc),
    .rpt_corrected (rpt_corrected),
    .rpt_checked   (rpt_checked),
    .rpt_credit    (rpt_credit),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (5'b00000),
    .scan_out      (scan_out)
  );

  // =========================================================================
  // Bench state
  // =========================================================================

  string          test_name;
  int             seed;
  sdm_block_model model;

  int   cycle      = 0;
  int   ring_cycle = 0;
  event core_tick;
  event ring_tick;
  event ring_sampled;

  // Core reset, driven by the core process
  int  core_reset_request = 0;
  bit  core_reset_active  = 1;
  int  core_fall_cycle    = 0;
  int  core_rise_cycle    = -1000000;
  bit  core_judge         = 0;

  // Ring reset, driven by the ring process
  int  ring_reset_request = 0;
  bit  ring_reset_active  = 1;
  int  ring_fall_cycle    = 0;
  int  ring_rise_cycle    = -1000000;
  int  ring_release_cycle = -1000000;

  // The node serves words from the fourth ring cycle after ring_rst_n rises
  localparam int RING_RELEASE_LAG = 3;
  bit  ring_judge         = 0;
  int  ring_reset_at      = -1;
  int  ring_reset_length  = 4;

  // =========================================================================
  // Failure and helpers
  // =========================================================================

  task automatic fail(string text);
    $display("BENCH FAIL: %s [cycle %0d, ring cycle %0d, time %0.3f ns]", text, cycle, ring_cycle, $realtime);
    $fatal(1, "testbench stopped at the first mismatch");
  endtask

  task automatic check_model();
    if (model.bench_error != "") begin
      fail({"stimulus broke a rule of the interface: ", model.bench_error});
    end
  endtask

  function automatic int since_rise();
    return cycle - core_rise_cycle;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(core_tick);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(ring_tick);
  endtask

  task automatic wait_until_ns(real t);
    while ($realtime < t) begin
      @(core_tick);
    end
  endtask

  // Request a core reset and return once rst_n is low
  task automatic assert_core_reset(int length);
    core_reset_request = length;
    @(core_tick);
    if (!core_reset_active) begin
      fail("core reset request was not applied");
    end
  endtask

  task automatic wait_since_rise(int target);
    while (core_reset_active || since_rise() < target) begin
      @(core_tick);
    end
  endtask

  function automatic int signed_llr(logic [5:0] value);
    return int'($signed(value));
  endfunction

  // =========================================================================
  // Symbol stimulus
  // =========================================================================

  typedef struct {
    bit             valid;
    block_symbols_t symbols;
  } stimulus_t;

  stimulus_t directed_symbols [$];
  bit  traffic_on        = 0;
  int  traffic_stop_frame    = -1;
  int  traffic_stop_position = 0;
  int  dropped_window_until  = -1;
  int  pilot_per_mille       = 80;

  function automatic int draw_level();
    int r;
    r = $urandom_range(0, 99);
    if (r < 45) return 0;
    if (r < 75) return 1;
    if (r < 92) return 2;
    return 3;
  endfunction

  function automatic int spread_of(int sc, int d);
    return 3 + 4 * ((sc * 5 + d * 3) % 12);
  endfunction

  function automatic logic [7:0] clip_sample(int y);
    if (y > 127) y = 127;
    if (y < -128) y = -128;
    return y[7:0];
  endfunction

  function automatic logic [7:0] noisy_sample(int level, int spread);
    int y;
    int noise;
    y = 16 * (2 * level + 1);
    if ($urandom_range(0, 1)) y = -y;
    noise = 0;
    for (int i = 0; i < 4; i++) begin
      noise += $urandom_range(0, 2 * spread) - spread;
    end
    return clip_sample(y + noise / 2);
  endfunction

  function automatic logic [36:0] random_symbol(int sc, bit pilot);
    logic [36:0] symbol;
    symbol[35:32] = sc[3:0];
    symbol[36] = pilot;
    for (int d = 0; d < DIMS; d++) begin
      symbol[8 * d +: 8] = noisy_sample(draw_level(), spread_of(sc, d));
    end
    return symbol;
  endfunction

  // Eight interleaved subcarriers per cycle, some drawn at random
  function automatic block_symbols_t random_symbols();
    block_symbols_t symbols;
    for (int lane = 0; lane < LANES; lane++) begin
      int sc;
      sc = (cycle * 3 + 2 * lane + (lane >> 2)) % SUBCARRIERS;
      if ($urandom_range(0, 15) == 0) begin
        sc = $urandom_range(0, SUBCARRIERS - 1);
      end
      symbols[37 * lane +: 37] = random_symbol(sc, $urandom_range(0, 999) < pilot_per_mille);
    end
    return symbols;
  endfunction

  // Per-test shaping of the random traffic
  function automatic block_symbols_t shape_symbols(block_symbols_t symbols, int frame, int position);
    case (test_name)
      "frames": return shape_frames(symbols, frame, position);
      "wrap": return shape_wrap(symbols, frame, position);
      default: return symbols;
    endcase
  endfunction

  function automatic void next_symbols(output bit valid, output block_symbols_t symbols);
    int frame;
    int position;
    valid = 0;
    symbols = 296'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
    if (directed_symbols.size() > 0) begin
      stimulus_t item;
      item = directed_symbols.pop_front();
      valid = item.valid;
      if (item.valid) begin
        symbols = item.symbols;
      end
      return;
    end
    if (dropped_window_until >= 0) begin
      if (!core_reset_active && since_rise() > dropped_window_until) begin
        dropped_window_until = -1;
      end else begin
        valid = (!core_reset_active && since_rise() == 0) || $urandom_range(0, 3) != 0;
        return;
      end
    end
    if (!traffic_on) begin
      return;
    end
    model.next_position(frame, position);
    if (traffic_stop_frame >= 0
        && (frame > traffic_stop_frame || (frame == traffic_stop_frame && position >= traffic_stop_position))) begin
      traffic_on = 0;
      return;
    end
    valid = 1;
    symbols = shape_symbols(random_symbols(), frame, position);
  endfunction

  // Run traffic until the next symbol would take this frame position
  task automatic run_traffic_to(int frame, int position);
    traffic_stop_frame = frame;
    traffic_stop_position = position;
    traffic_on = 1;
    while (traffic_on) begin
      @(core_tick);
    end
  endtask

  // =========================================================================
  // LLR checking
  // =========================================================================

  typedef struct {
    bit             valid;
    bit             optional;
    int             in_cycle;
    block_llrs_t    llrs;
    block_symbols_t symbols;
    table_word_t    words [LANES][DIMS];
  } expect_t;

  expect_t     expected [64];
  logic [575:0] last_llr;
  bit          hold_armed = 0;
  longint      llr_checked = 0;
  int          window_first = -1;
  int          window_last  = -1;
  longint      window_valid = 0;

  // Latency probe
  localparam int PROBE_TAGS   = 24;
  localparam int PROBE_RECORD = 100;
  bit          probe_active = 0;
  int          probe_start;
  block_llrs_t probe_expected [PROBE_TAGS];
  logic [575:0] probe_llr [PROBE_RECORD];
  bit          probe_valid [PROBE_RECORD];

  task automatic llr_mismatch(expect_t e);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int d = 0; d < DIMS; d++) begin
        for (int j = 0; j < 3; j++) begin
          int offset;
          logic [36:0] symbol;
          table_word_t word;
          offset = 72 * lane + 18 * d + 6 * j;
          if (llr_data[offset +: 6] !== e.llrs[offset +: 6]) begin
            symbol = e.symbols[37 * lane +: 37];
            word = e.words[lane][d];
            fail($sformatf("LLR mismatch in lane %0d, dimension %0d, bit %0d: expected %0d, got %0d (symbol of cycle %0d, sample %0d, subcarrier %0d, w %0d, offsets %0d %0d %0d %0d)",
                           lane, d, j, signed_llr(e.llrs[offset +: 6]), signed_llr(llr_data[offset +: 6]),
                           e.in_cycle, $signed(symbol[8 * d +: 8]), symbol[35:32], word[13:0],
                           word[21:14], word[29:22], word[37:30], word[45:38]));
          end
        end
      end
    end
    fail($sformatf("LLR word differs in unknown bits (symbol of cycle %0d)", e.in_cycle));
  endtask

  task automatic observe_llr();
    int slot;
    expect_t e;
    slot = cycle % 64;
    e = expected[slot];
    expected[slot].valid = 0;
    expected[slot].optional = 0;

    if (probe_active) begin
      int index;
      index = cycle - probe_start;
      if (index >= 0 && index < PROBE_RECORD) begin
        probe_llr[index] = llr_data;
        probe_valid[index] = llr_valid;
      end
      if (llr_valid) begin
        last_llr = llr_data;
        hold_armed = 1;
      end
      return;
    end
    if (!core_judge) begin
      return;
    end

    if (llr_valid === 1'b1) begin
      if (!e.valid) begin
        fail("llr_valid high in a cycle that carries no accepted symbol's LLRs");
      end
      if (llr_data !== e.llrs) begin
        llr_mismatch(e);
      end
      llr_checked++;
      last_llr = llr_data;
      if (!core_reset_active) begin
        hold_armed = 1;
      end
      if (cycle >= window_first && cycle <= window_last) begin
        window_valid++;
      end
    end else begin
      if (llr_valid !== 1'b0) begin
        fail("llr_valid unknown");
      end
      if (e.valid && !e.optional) begin
        fail($sformatf("llr_valid low where the LLRs of the symbols of cycle %0d are due", e.in_cycle));
      end
      if (hold_armed && llr_data !== last_llr) begin
        fail("llr_data changed in a cycle with llr_valid low");
      end
    end
  endtask

  // Latency of every lane from a burst of distinct symbols
  task automatic run_latency_probe(output int latency);
    int lane_latency [LANES];
    probe_start = cycle + 1;
    probe_active = 1;
    for (int i = 0; i < PROBE_TAGS; i++) begin
      stimulus_t item;
      item.valid = 1;
      for (int lane = 0; lane < LANES; lane++) begin
        logic [36:0] symbol;
        symbol = '0;
        symbol[7:0] = clip_sample(i - 12 + lane);
        symbol[15:8] = clip_sample(3 * i - 40);
        symbol[23:16] = clip_sample(60 - 5 * i + lane);
        symbol[31:24] = clip_sample(-100 + 2 * i);
        item.symbols[37 * lane +: 37] = symbol;
      end
      directed_symbols.push_back(item);
    end
    wait_cycles(PROBE_RECORD + 2);
    probe_active = 0;

    // Offset at which each lane shows the tag sequence
    for (int lane = 0; lane < LANES; lane++) begin
      lane_latency[lane] = -1;
      for (int candidate = 1; candidate + PROBE_TAGS <= PROBE_RECORD; candidate++) begin
        bit match;
        match = 1;
        for (int i = 0; i < PROBE_TAGS; i++) begin
          if (probe_llr[i + candidate][72 * lane +: 72] !== probe_expected[i][72 * lane +: 72]) begin
            match = 0;
          end
        end
        if (match && lane_latency[lane] < 0) begin
          lane_latency[lane] = candidate;
        end
      end
      $display("latency of lane %0d: %0d cycles", lane, lane_latency[lane]);
    end
    latency = lane_latency[0];
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_latency[lane] < 0) begin
        fail($sformatf("lane %0d never showed the probe symbols' LLRs in order", lane));
      end
      if (lane_latency[lane] != latency) begin
        fail($sformatf("lane %0d latency %0d differs from lane 0 latency %0d", lane, lane_latency[lane], latency));
      end
    end
    for (int index = 0; index < PROBE_RECORD; index++) begin
      bit due;
      due = index >= latency && index < latency + PROBE_TAGS;
      if (probe_valid[index] !== due) begin
        fail($sformatf("llr_valid %0b at probe offset %0d, expected %0b for latency %0d", probe_valid[index], index, due, latency));
      end
    end
    if (latency > LATENCY) begin
      fail($sformatf("latency %0d cycles exceeds %0d", latency, LATENCY));
    end
  endtask

  // =========================================================================
  // Report channel and decoder model
  // =========================================================================

  typedef struct {
    int sc;
    int corrected;
    int checked;
  } report_t;

  report_t directed_reports [$];
  int  report_per_mille   = 0;
  bit  report_any_time    = 0;
  int  report_sc_avoid [$];
  int  forced_report_cycles [$];

  int  decoder_credits    = 0;
  int  decoder_start      = 0;
  int  credits_received   = 0;
  int  reports_matured    = 0;
  int  pending_reports [$];
  int  reports_taken      = 0;

  function automatic bit avoided(int sc);
    foreach (report_sc_avoid[i]) begin
      if (report_sc_avoid[i] == sc) return 1;
    end
    return 0;
  endfunction

  function automatic report_t random_report();
    report_t r;
    int kind;
    r.sc = $urandom_range(0, SUBCARRIERS - 1);
    while (avoided(r.sc)) begin
      r.sc = $urandom_range(0, SUBCARRIERS - 1);
    end
    r.checked = $urandom_range(2000, 60000);
    kind = $urandom_range(0, 2);
    case (kind)
      0: r.corrected = r.checked / 32 + $urandom_range(1, 200);
      1: r.corrected = r.checked / 100;
      default: r.corrected = $urandom_range(0, 1) ? 0 : r.checked / 400;
    endcase
    if (r.corrected > 65535) r.corrected = 65535;
    return r;
  endfunction

  task automatic observe_credit();
    int j;
    int due;
    if (!core_judge) begin
      return;
    end
    if (rpt_credit !== 1'b0 && rpt_credit !== 1'b1) begin
      fail("rpt_credit unknown");
    end
    if (core_reset_active) begin
      if (cycle >= core_fall_cycle + RESET_LAG + 1 && rpt_credit) begin
        fail($sformatf("rpt_credit high %0d cycles into a core reset", cycle - core_fall_cycle));
      end
      return;
    end

    j = since_rise();
    if (rpt_credit) begin
      if (j < CREDIT_FIRST) begin
        fail($sformatf("report credit %0d cycles after rst_n rose, earlier than cycle %0d", j, CREDIT_FIRST));
      end
      if (j >= decoder_start) begin
        decoder_credits++;
        credits_received++;
      end
    end
    if (decoder_credits > CREDIT_DEPTH) begin
      fail($sformatf("decoder credit count %0d exceeds the buffer depth %0d", decoder_credits, CREDIT_DEPTH));
    end
    while (pending_reports.size() > 0 && pending_reports[0] + CREDIT_RETURN <= cycle) begin
      void'(pending_reports.pop_front());
      reports_matured++;
    end
    due = (j >= CREDIT_LAST ? CREDIT_DEPTH : 0) + reports_matured;
    if (credits_received < due) begin
      fail($sformatf("%0d credits returned since rst_n rose, %0d due by cycle %0d after it (%0d reports taken)",
                     credits_received, due, j, reports_taken));
    end
  endtask

  task automatic drive_report();
    report_t r;
    bit send;
    bit forced;
    send = 0;
    forced = 0;
    r = '{sc: $urandom_range(0, 15), corrected: $urandom_range(0, 65535), checked: $urandom_range(0, 65535)};

    if (forced_report_cycles.size() > 0 && forced_report_cycles[0] <= cycle) begin
      if (forced_report_cycles[0] == cycle) begin
        forced = 1;
      end
      void'(forced_report_cycles.pop_front());
    end
    if (!forced && decoder_credits > 0 && !core_reset_active && (report_any_time || model.report_safe(cycle))) begin
      if (directed_reports.size() > 0) begin
        r = directed_reports.pop_front();
        send = 1;
      end else if (report_per_mille > 0 && $urandom_range(0, 999) < report_per_mille) begin
        r = random_report();
        send = 1;
      end
    end

    rpt_valid = send || forced;
    rpt_sc = r.sc[3:0];
    rpt_corrected = r.corrected[15:0];
    rpt_checked = r.checked[15:0];
    if (send) begin
      decoder_credits--;
      reports_taken++;
      pending_reports.push_back(cycle);
      model.report(cycle, r.sc, r.corrected, r.checked);
    end
  endtask

  // =========================================================================
  // Core clock process
  // =========================================================================

  // LLRs still due inside the reset window may leave, but only bit-exact.
  // Those due from the rise of rst_n on must not, so they are cleared then.
  task automatic on_core_reset();
    for (int slot = 0; slot < 64; slot++) begin
      if (expected[slot].valid) begin
        expected[slot].optional = 1;
      end
    end
    hold_armed = 0;
    decoder_credits = 0;
    credits_received = 0;
    reports_matured = 0;
    pending_reports.delete();
  endtask

  task automatic drive_core_reset();
    if (core_reset_request > 0) begin
      if (rst_n) begin
        $display("rst_n low from cycle %0d", cycle);
        core_fall_cycle = cycle;
        core_reset_active = 1;
        model.core_reset(cycle, $realtime + period_ns / 2.0);
        on_core_reset();
      end
      rst_n = 1'b0;
      core_reset_request--;
    end else if (!rst_n) begin
      rst_n = 1'b1;
      $display("rst_n high from cycle %0d", cycle);
      for (int slot = 0; slot < 64; slot++) begin
        expected[slot].valid = 0;
      end
      core_rise_cycle = cycle;
      core_reset_active = 0;
      model.core_release(cycle, $realtime + period_ns / 2.0);
    end
  endtask

  task automatic drive_symbols();
    bit valid;
    block_symbols_t symbols;
    block_llrs_t llrs;
    symbol_outcome_t outcome;
    next_symbols(valid, symbols);
    sym_valid = valid;
    sym_data = symbols;
    if (!valid) begin
      return;
    end
    outcome = model.present(cycle, $realtime + period_ns / 2.0, symbols, llrs);
    check_model();
    if (outcome == SYMBOL_UNDEFINED) begin
      fail($sformatf("stimulus presented a symbol %0d cycles after rst_n rose, where acceptance is undefined", since_rise()));
    end
    if (outcome == SYMBOL_ACCEPTED) begin
      int slot;
      slot = (cycle + LATENCY) % 64;
      expected[slot].valid = 1;
      expected[slot].optional = 0;
      expected[slot].in_cycle = cycle;
      expected[slot].llrs = llrs;
      expected[slot].symbols = symbols;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int d = 0; d < DIMS; d++) begin
          expected[slot].words[lane][d] = model.tables[lane][d][model.active_page][symbols[37 * lane + 32 +: 4]];
        end
      end
      if (probe_active) begin
        int index;
        index = cycle - probe_start;
        if (index >= 0 && index < PROBE_TAGS) begin
          probe_expected[index] = llrs;
        end
      end
    end
  endtask

  always @(negedge clk) begin
    cycle++;
    if (cycle == RESET_LAG + 2) begin
      core_judge = 1;
    end
    observe_llr();
    observe_credit();
    drive_core_reset();
    drive_symbols();
    drive_report();
    -> core_tick;
  end

  // =========================================================================
  // Register ring
  // =========================================================================

  class ring_packet;
    logic [15:0] header;
    logic [15:0] data;
    int          reset_offset;
    bit          outcome_unknown;
    bit          lost;
    bit          lone;
    bit          sent_header;
    bit          sent_data;
    bit          answered;
    bit          dropped;
    logic [15:0] out_header;
    logic [15:0] out_data;
    int          header_cycle;
    realtime     header_time;
    realtime     data_time;

    function new(logic [15:0] h, logic [15:0] d);
      header = h;
      data = d;
      reset_offset = -1;
      outcome_unknown = 0;
      lost = 0;
      lone = 0;
      sent_header = 0;
      sent_data = 0;
      answered = 0;
      dropped = 0;
    endfunction

    function bit local_packet();
      return !header[HDR_DONE] && !header[HDR_REFUSED] && header[12:8] == 5'd0;
    endfunction
  endclass

  ring_packet ring_queue [$];
  ring_packet ring_current;
  int         ring_gap_left = 1;
  realtime    last_write_time = -1.0e9;
  int         writes_refused = 0;
  int         writes_done = 0;
  bit         ring_background = 0;

  // Expectation for the next ring cycle
  bit         next_valid;
  bit         next_either;
  bit         next_is_header;
  bit         next_may_refuse;
  bit         next_lone;
  bit         next_may_be_lone;
  ring_packet next_packet;
  logic [15:0] next_word;

  bit         now_valid;
  bit         now_either;
  bit         now_is_header;
  bit         now_may_refuse;
  bit         now_lone;
  bit         now_may_be_lone;
  ring_packet now_packet;
  logic [15:0] now_word;

  function automatic logic [15:0] forwarded_header(logic [15:0] header);
    if (header[HDR_DONE] || header[HDR_REFUSED]) begin
      return header;
    end
    return {header[15:13], header[12:8] - 5'd1, header[7:0]};
  endfunction

  function automatic void advance_ring_expectation();
    now_valid = next_valid;
    now_either = next_either;
    now_is_header = next_is_header;
    now_may_refuse = next_may_refuse;
    now_lone = next_lone;
    now_may_be_lone = next_may_be_lone;
    now_packet = next_packet;
    now_word = next_word;
    next_valid = 0;
  endfunction

  // The DONE bit of a header depends on whether a word follows it at
  // ring_in, so ring_out is judged where the next node samples it, at the
  // rising edge, and not before the bench drives the following word.
  task automatic observe_ring();
    if (!ring_judge) begin
      return;
    end
    if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1) begin
      fail("ring_out_valid unknown");
    end
    if (!ring_out_valid) begin
      if (now_valid && !now_either) begin
        fail($sformatf("ring word 0x%04h sent in ring cycle %0d did not leave one ring cycle later", now_word, ring_cycle - 1));
      end
      if (now_valid) begin
        now_packet.dropped = 1;

        // A header whose data word the node drops leaves as it arrived
        if (!now_is_header && !$isunknown(now_packet.out_header) && now_packet.out_header !== now_packet.header) begin
          fail($sformatf("header 0x%04h left as 0x%04h, but its data word 0x%04h was dropped", now_packet.header,
                         now_packet.out_header, now_word));
        end
      end
      return;
    end
    if (!now_valid) begin
      fail($sformatf("ring_out_valid high with word 0x%04h, but no word entered in the ring cycle before", ring_out_data));
    end

    if (now_is_header) begin
      logic [15:0] done_header;
      now_packet.out_header = ring_out_data;

      // A header followed by an idle cycle leaves as it arrived. So may one
      // whose data word the ring reset drops.
      if (now_lone || (now_may_be_lone && ring_out_data === now_word)) begin
        if (ring_out_data !== now_word) begin
          fail($sformatf("lone header 0x%04h left as 0x%04h, expected it unchanged", now_word, ring_out_data));
        end
        if (now_lone) begin
          now_packet.answered = 1;
        end
      end else if (!now_packet.local_packet()) begin
        if (ring_out_data !== forwarded_header(now_word)) begin
          fail($sformatf("ring header 0x%04h left as 0x%04h, expected 0x%04h", now_word, ring_out_data, forwarded_header(now_word)));
        end
      end else begin
        done_header = now_word | (16'h1 << HDR_DONE);
        if (ring_out_data === done_header) begin
          if (now_word[HDR_WRITE]) begin
            writes_done++;
            last_write_time = $realtime;
          end
        end else if (now_word[HDR_WRITE] && now_may_refuse && ring_out_data === (now_word | (16'h1 << HDR_REFUSED))) begin
          writes_refused++;
        end else begin
          string alternative;
          alternative = now_may_refuse ? " or REFUSED" : "";
          fail($sformatf("local %s header 0x%04h left as 0x%04h, expected 0x%04h%s", now_word[HDR_WRITE] ? "write" : "read",
                         now_word, ring_out_data, done_header, alternative));
        end
      end
    end else begin
      now_packet.out_data = ring_out_data;
      now_packet.answered = 1;
      if (!now_packet.header[HDR_DONE] && !now_packet.header[HDR_REFUSED] && now_packet.out_header === now_packet.header) begin
        fail($sformatf("header 0x%04h left unchanged although its data word followed", now_packet.header));
      end
      if (now_packet.local_packet() && !now_packet.header[HDR_WRITE] && now_packet.out_header[HDR_DONE]) begin
        logic [7:0] address;
        address = now_packet.header[7:0];
        if (!model.read_acceptable(address, $realtime - RING_PERIOD_NS / 2.0, READ_AGE_NS, ring_out_data)) begin
          fail($sformatf("read of register 0x%02h returned 0x%04h, expected%s", address, ring_out_data,
                         model.read_expectation(address, $realtime - RING_PERIOD_NS / 2.0, READ_AGE_NS)));
        end
      end else begin
        if (ring_out_data !== now_word) begin
          fail($sformatf("ring data word 0x%04h left as 0x%04h", now_word, ring_out_data));
        end
        if (now_packet.local_packet() && now_packet.header[HDR_WRITE] && now_packet.out_header[HDR_DONE]) begin
          if (now_packet.outcome_unknown) begin
            model.register_write_unknown(now_packet.header[7:0], now_packet.data_time);
          end else if (!now_packet.lost) begin
            model.register_write(now_packet.header[7:0], now_packet.data, now_packet.data_time);
          end
        end
      end
    end
  endtask

  task automatic drive_ring_reset();
    if (ring_reset_at == ring_cycle) begin
      ring_reset_request = ring_reset_length;
      ring_reset_at = -1;
    end
    if (ring_reset_request > 0) begin
      if (ring_rst_n) begin
        $display("ring_rst_n low from ring cycle %0d", ring_cycle);
        ring_fall_cycle = ring_cycle;
        ring_reset_active = 1;
      end
      ring_rst_n = 1'b0;
      ring_reset_request--;
    end else if (!ring_rst_n) begin
      ring_rst_n = 1'b1;
      $display("ring_rst_n high from ring cycle %0d", ring_cycle);
      ring_release_cycle = ring_cycle + RING_RELEASE_LAG;
    end else if (ring_reset_active && ring_cycle >= ring_release_cycle) begin
      ring_rise_cycle = ring_cycle;
      ring_reset_active = 0;
    end
  endtask

  function automatic ring_packet background_packet();
    ring_packet packet;
    logic [15:0] header;
    int kind;
    header = $urandom;
    kind = $urandom_range(0, 9);
    if (kind < 6) begin
      header[HDR_DONE] = 0;
      header[HDR_REFUSED] = 0;
      if (header[12:8] == 0) header[12:8] = 5'd1;
    end else if (kind < 8) begin
      header[HDR_DONE] = 1;
    end else if (kind < 9) begin
      header[HDR_REFUSED] = 1;
      header[HDR_DONE] = $urandom_range(0, 1);
    end else begin
      header = {1'b0, 2'b00, 5'd0, ADDR_ID};
    end
    packet = new(header, $urandom);
    return packet;
  endfunction

  // New headers stop three ring cycles before a reset ends, so that no packet
  // straddles the rising edge and the first cycle after it is free.
  function automatic bit header_allowed();
    return !ring_reset_active || ring_reset_request >= 3;
  endfunction

  task automatic drive_ring_word();
    bit valid;
    logic [15:0] word;
    bit is_header;
    valid = 0;
    word = $urandom;
    is_header = 0;

    if (ring_current != null && ring_current.sent_header && !ring_current.sent_data && ring_current.lone) begin
      word = ring_current.data;
      ring_current.sent_data = 1;
      ring_gap_left = 1;
    end else if (ring_current != null && ring_current.sent_header && !ring_current.sent_data) begin
      valid = 1;
      word = ring_current.data;
      ring_current.sent_data = 1;
      ring_current.data_time = $realtime + RING_PERIOD_NS / 2.0;
      ring_gap_left = (ring_background && !ring_reset_active) ? $urandom_range(1, 4) : 1;
    end else if (ring_gap_left > 0) begin
      ring_gap_left--;
    end else if (header_allowed()) begin
      if (ring_queue.size() == 0 && ring_background) begin
        ring_queue.push_back(background_packet());
      end
      if (ring_queue.size() > 0) begin
        ring_current = ring_queue.pop_front();
        valid = 1;
        is_header = 1;
        word = ring_current.header;
        ring_current.sent_header = 1;
        ring_current.header_cycle = ring_cycle;
        ring_current.header_time = $realtime + RING_PERIOD_NS / 2.0;
        if (ring_current.reset_offset >= 0) begin
          ring_reset_at = ring_cycle + 1 + ring_current.reset_offset;
        end
      end
    end

    ring_in_valid = valid;
    ring_in_data = word;

    next_valid = valid;
    next_word = word;
    next_is_header = is_header;
    next_packet = ring_current;
    next_may_refuse = 0;
    next_either = 0;
    next_lone = valid && is_header && ring_current.lone;
    next_may_be_lone = 0;
    if (valid && ring_reset_active) begin
      if (ring_cycle - ring_fall_cycle < RESET_LAG) begin
        next_either = 1;
      end else begin
        next_valid = 0;
        ring_current.dropped = 1;
      end

      // Its data word may be dropped
      if (is_header && !ring_current.lone) begin
        next_may_be_lone = 1;
      end
    end
    if (valid && is_header && ring_current.local_packet() && word[HDR_WRITE]) begin
      next_may_refuse = ($realtime + RING_PERIOD_NS - last_write_time) < REGISTER_DELAY_NS + 2.0 * RING_PERIOD_NS;
    end
  endtask

  always @(negedge ring_clk) begin
    ring_cycle++;
    if (ring_cycle == RESET_LAG + 2) begin
      ring_judge = 1;
    end
    advance_ring_expectation();
    drive_ring_reset();
    drive_ring_word();
    -> ring_tick;
  end

  always @(posedge ring_clk) begin
    observe_ring();
    -> ring_sampled;
  end

  // Ring transactions for the scenarios
  task automatic ring_send(ring_packet packet);
    ring_queue.push_back(packet);
    while (!packet.answered && !packet.dropped) begin
      @(ring_sampled);
    end
  endtask

  task automatic ring_read(logic [7:0] address, output logic [15:0] value);
    ring_packet packet;
    packet = new({1'b0, 2'b00, 5'd0, address}, $urandom);
    ring_send(packet);
    if (packet.dropped) begin
      fail($sformatf("read of register 0x%02h was dropped", address));
    end
    value = packet.out_data;
  endtask

  task automatic ring_write(logic [7:0] address, logic [15:0] value, output bit done);
    ring_packet packet;
    packet = new({1'b1, 2'b00, 5'd0, address}, value);
    ring_send(packet);
    if (packet.dropped) begin
      fail($sformatf("write of register 0x%02h was dropped", address));
    end
    done = packet.out_header[HDR_DONE];
  endtask

  // Write that must be taken, then wait until it is in effect
  task automatic write_register(logic [7:0] address, logic [15:0] value);
    bit done;
    ring_write(address, value, done);
    if (!done) begin
      fail($sformatf("write of register 0x%02h was refused", address));
    end
  endtask

  task automatic read_registers(logic [7:0] addresses [$]);
    logic [15:0] value;
    foreach (addresses[i]) begin
      ring_read(addresses[i], value);
    end
  endtask

  task automatic read_all_registers();
    read_registers('{ADDR_ID, ADDR_CTRL, ADDR_FRAME_LEN, ADDR_STATUS, ADDR_FRAME_COUNT,
                     8'h05, 8'h06, 8'h07, 8'h08});
  endtask

  // Registers settle after the estimator and the ring copy
  task automatic wait_registers_settled();
    wait_until_ns(model.frame_start_time + ESTIMATOR_DONE * period_ns + READ_AGE_NS + 10.0);
  endtask

  // =========================================================================
  // Common sequences
  // =========================================================================

  task automatic power_up(int core_length, int ring_length);
    core_reset_request = core_length;
    ring_reset_request = ring_length;
    while (core_reset_active || ring_reset_active) begin
      @(core_tick);
    end
    wait_ring_cycles(RESET_LAG);
  endtask

  // Frame length write, then symbols once it is in effect
  task automatic set_frame_length(int length);
    write_register(ADDR_FRAME_LEN, length[15:0]);
    wait_until_ns($realtime + REGISTER_DELAY_NS + 5.0);
    wait_since_rise(ACCEPT_FIRST);
  endtask

  task automatic finish_test();
    traffic_on = 0;
    wait_cycles(LATENCY + 8);
    check_model();
    $display("%0d LLR words checked, %0d reports taken, %0d ring writes done, %0d refused",
             llr_checked, reports_taken, writes_done, writes_refused);
    $display("BENCH PASS");
    $finish;
  endtask

  // =========================================================================
  // Test: workload
  // =========================================================================

  task automatic test_workload();
    int latency;
    int first;
    int last;
    logic [15:0] value;
    real per_cycle;

    power_up(20, 6);
    set_frame_length(FRAME_LEN_MIN);
    run_latency_probe(latency);

    report_per_mille = 40;
    first = cycle + 1;
    window_first = first + LATENCY;
    window_last = 1 << 30;
    run_traffic_to(6, 10);
    last = cycle - 1;
    window_last = last + LATENCY;
    wait_cycles(LATENCY + 2);
    per_cycle = 96.0 * window_valid / (window_last - window_first + 1);
    $display("sustained window: %0d cycles, %0d with LLRs, %0d table flips", window_last - window_first + 1, window_valid, model.flips);
    if (per_cycle == 96.0) begin
      $display("FIGURE llr_per_cycle 96");
    end else begin
      $display("FIGURE llr_per_cycle %0.2f", per_cycle);
    end
    $display("FIGURE latency_cycles %0d", latency);
    if (model.flips < 4) begin
      fail("workload reached fewer than four table flips");
    end

    report_per_mille = 0;
    wait_registers_settled();
    read_all_registers();
    ring_read(ADDR_FRAME_COUNT, value);
    if (value != 16'd6) begin
      fail($sformatf("FRAME_COUNT reads %0d after six frames", value));
    end
    finish_test();
  endtask

  // =========================================================================
  // Test: frames, readout races, absent level and report in readout
  // =========================================================================

  function automatic block_symbols_t avoid_subcarrier(block_symbols_t symbols, int sc);
    for (int lane = 0; lane < LANES; lane++) begin
      if (symbols[37 * lane + 32 +: 4] == sc[3:0]) begin
        symbols[37 * lane + 32 +: 4] = sc[3:0] + 4'd1;
      end
    end
    return symbols;
  endfunction

  // Level weights of the midpoint frames 6 and 7, one set per subcarrier.
  // They spread the prior offsets between 0 and about 40, so that with w of
  // 102, 120 and 128 the pair maxima meet at every distance from 0 to 31.
  localparam int MIX_SUBCARRIERS = 4;
  localparam int FRAME_LEN_SWEEP = 64 + 256 * MIX_SUBCARRIERS;

  typedef int level_weights_t [LEVELS];

  level_weights_t level_mix [2][MIX_SUBCARRIERS] = '{
    '{'{1, 1, 16, 16}, '{16, 1, 2, 4}, '{2, 1, 0, 16}, '{0, 4, 16, 16}},
    '{'{1, 1, 1, 1},   '{1, 1, 1, 1},  '{16, 1, 1, 16}, '{1, 16, 16, 1}}
  };

  // FEC correction class of each mix: 0 none, 1 a sixteenth, 2 a quarter
  int correction_class [2][MIX_SUBCARRIERS] = '{'{2, 2, 0, 1}, '{0, 1, 2, 0}};

  function automatic logic [7:0] midpoint_sample(level_weights_t weights);
    int total;
    int pick;
    int level;
    total = 0;
    foreach (weights[k]) total += weights[k];
    pick = $urandom_range(0, total - 1);
    level = 0;
    while (pick >= weights[level]) begin
      pick -= weights[level];
      level++;
    end
    case (level)
      0: return 8'd0;
      1: return $urandom_range(0, 1) ? 8'd32 : -8'sd32;
      2: return $urandom_range(0, 1) ? 8'd64 : -8'sd64;
      default: return $urandom_range(0, 2) == 0 ? -8'sd128 : ($urandom_range(0, 1) ? 8'd96 : -8'sd96);
    endcase
  endfunction

  function automatic block_symbols_t shape_frames(block_symbols_t symbols, int frame, int position);
    // Subcarrier 5 misses level 3 for all of frame 2 and is rich in it in frame 3
    for (int lane = 0; lane < LANES; lane++) begin
      if (symbols[37 * lane + 32 +: 4] == 4'd5) begin
        for (int d = 0; d < DIMS; d++) begin
          int level;
          logic [7:0] sample;
          if (frame == 2) begin
            level = $urandom_range(0, 2);
            sample = noisy_sample(level, spread_of(5, d));
            if ($signed(sample) > 95) sample = 8'd95;
            if ($signed(sample) < -95) sample = -8'sd95;
          end else if (frame == 3 && $urandom_range(0, 1)) begin
            sample = noisy_sample(3, spread_of(5, d));
          end else begin
            sample = symbols[37 * lane + 8 * d +: 8];
          end
          symbols[37 * lane + 8 * d +: 8] = sample;
        end
      end
    end

    // Subcarrier 9 sits on the slicing midpoints in frame 3, so that with a
    // heavy FEC report its table reaches the small w where f(0) shows
    if (frame == 3) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (symbols[37 * lane + 32 +: 4] == 4'd9) begin
          for (int d = 0; d < DIMS; d++) begin
            logic [7:0] midpoints [8] = '{8'd0, 8'd32, -8'sd32, 8'd64, -8'sd64, 8'd96, -8'sd96, -8'sd128};
            symbols[37 * lane + 8 * d +: 8] = midpoints[$urandom_range(0, 7)];
          end
        end
      end
    end

    // Subcarriers 13 and 14 are nearly and exactly clean in frame 3, so their
    // inverse variance is clamped and set by the zero-error rule
    if (frame == 3) begin
      for (int lane = 0; lane < LANES; lane++) begin
        int sc;
        sc = int'(symbols[37 * lane + 32 +: 4]);
        if (sc == 13 || sc == 14) begin
          for (int d = 0; d < DIMS; d++) begin
            int y;
            y = 16 * (2 * draw_level() + 1);
            if ($urandom_range(0, 1)) y = -y;
            if (sc == 13 && $urandom_range(0, 7) == 0) y += 1;
            symbols[37 * lane + 8 * d +: 8] = clip_sample(y);
          end
        end
      end
    end

    // Every sample value on every subcarrier under the tables of frames 2 and 3
    if ((frame == 4 || frame == 5) && position >= 64 && position < 64 + 256) begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic [7:0] sample;
        sample = 8'(position - 64 + 37 * lane);
        symbols[37 * lane + 32 +: 4] = 4'(lane + 8 * (frame - 4));
        symbols[37 * lane +: 32] = {sample + 8'd3, sample + 8'd2, sample + 8'd1, sample};
      end
    end

    // Subcarriers 1 to 4 sit on the slicing midpoints in frames 6 and 7, so
    // that their tables get the small w at which the correction term moves
    // LLRs over most of the sample range
    if (frame == 6 || frame == 7) begin
      for (int lane = 0; lane < LANES; lane++) begin
        int sc;
        sc = int'(symbols[37 * lane + 32 +: 4]);
        if (sc >= 1 && sc <= MIX_SUBCARRIERS) begin
          for (int d = 0; d < DIMS; d++) begin
            symbols[37 * lane + 8 * d +: 8] = midpoint_sample(level_mix[frame - 6][sc - 1]);
          end
        end
      end
    end

    // Every sample value under each of those tables in frames 8 and 9, in
    // every lane and dimension
    if ((frame == 8 || frame == 9) && position >= 64 && position < 64 + 256 * MIX_SUBCARRIERS) begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic [7:0] sample;
        sample = 8'(position - 64 + 37 * lane);
        symbols[37 * lane + 32 +: 4] = 4'(1 + (position - 64) / 256);
        symbols[37 * lane +: 32] = {sample + 8'd3, sample + 8'd2, sample + 8'd1, sample};
      end
    end

    // Lane 0 opens every frame with a pilot
    if (position == 0) begin
      symbols[36] = 1'b1;
    end

    // Subcarrier 0 carries only the directed symbols in frames 1 and 2
    if (frame == 1 || frame == 2) begin
      symbols = avoid_subcarrier(symbols, 0);
    end
    if (frame == 1 && position >= FRAME_LEN_MIN - 2) begin
      symbols[32 +: 4] = 4'd0;
      symbols[36] = 1'b1;
      symbols[7:0] = (position == FRAME_LEN_MIN - 2) ? 8'd20 : -8'sd40;
    end
    if (frame == 2 && position < 4) begin
      symbols[32 +: 4] = 4'd0;
      symbols[36] = position == 0;
      case (position)
        0: symbols[7:0] = 8'd45;
        1: symbols[7:0] = 8'd50;
        2: symbols[7:0] = 8'd40;
        default: symbols[7:0] = -8'sd36;
      endcase
    end
    return symbols;
  endfunction

  task automatic test_frames();
    table_word_t word;
    logic [15:0] value;
    int pen_absent;

    power_up(16, 4);
    report_sc_avoid = '{0, 5, 7, 9, 10, 11, 12, 15};
    set_frame_length(FRAME_LEN_MIN);
    report_per_mille = 30;

    // Frame 1 ends on entries 0 and 1 of dimension 0, frame 2 starts on entry 1
    run_traffic_to(2, 8);
    word = model.last_estimate[0][0];
    if (word != make_word(819, 0, 0, 5, 5)) begin
      fail($sformatf("scenario did not reach the intended frame 1 word for subcarrier 0 (w %0d)", word[13:0]));
    end

    // Report totals of subcarrier 11 saturate in frame 2, which moves its
    // correction from a sixteenth to a quarter
    report_per_mille = 0;
    for (int i = 0; i < 20; i++) begin
      directed_reports.push_back('{sc: 11, corrected: 1800, checked: 65535});
    end

    // Corrected total reaches exactly 2^20 and saturates, where a wrap to 0
    // would remove the quarter correction of subcarrier 15
    for (int i = 0; i < 16; i++) begin
      directed_reports.push_back('{sc: 15, corrected: 65535, checked: 65535});
    end
    directed_reports.push_back('{sc: 15, corrected: 16, checked: 65535});

    // Totals exactly at the thresholds of the correction
    directed_reports.push_back('{sc: 10, corrected: 100, checked: 3200});
    directed_reports.push_back('{sc: 12, corrected: 4, checked: 1023});
    run_traffic_to(2, 200);
    if (directed_reports.size() != 0 || model.total_checked[11] != TOTAL_MAX || model.total_corrected[15] != TOTAL_MAX) begin
      fail("scenario did not saturate the report totals of subcarriers 11 and 15");
    end

    // Pilot counts of frame 1 include the last two symbols
    wait_registers_settled();
    read_registers('{8'h05, 8'h06, 8'h07, 8'h08, ADDR_FRAME_COUNT, ADDR_STATUS});
    ring_read(ADDR_FRAME_COUNT, value);
    if (value != 16'd2) begin
      fail($sformatf("FRAME_COUNT reads %0d in frame 2", value));
    end

    // Report for subcarrier 7 during the readout of frame 2
    report_per_mille = 30;
    run_traffic_to(3, 90);
    report_per_mille = 0;
    directed_reports.push_back('{sc: 7, corrected: 2000, checked: 10000});
    directed_reports.push_back('{sc: 9, corrected: 5000, checked: 20000});
    run_traffic_to(3, 200);
    if (directed_reports.size() != 0) begin
      fail("scenario could not place the report for subcarrier 7");
    end
    pen_absent = word_pen(model.last_estimate[1][5], 3);
    report_per_mille = 30;
    run_traffic_to(4, 100);
    word = model.last_estimate[1][5];
    $display("subcarrier 9 after frame 3: w %0d", model.last_estimate[0][9][13:0]);
    if (model.last_estimate[0][13][13:0] != W_MAX || model.last_estimate[0][14][13:0] != W_MAX) begin
      fail("scenario did not reach the largest inverse variance on subcarriers 13 and 14");
    end
    $display("subcarrier 5 level 3 offset: %0d after the frame without it, %0d after the next", pen_absent, word_pen(word, 3));
    if (word_pen(word, 3) >= pen_absent) begin
      fail("scenario did not move the level 3 offset of subcarrier 5");
    end

    // Tables of frames 3 and 4 in use. Random reports stop before the
    // midpoint frames, whose correction is set by directed reports.
    run_traffic_to(5, 300);
    report_per_mille = 0;
    run_traffic_to(6, 150);
    wait_registers_settled();
    read_all_registers();

    // Midpoint frames 6 and 7, then their tables swept in frames 8 and 9
    push_mix_reports(0);
    write_register(ADDR_FRAME_LEN, 16'(FRAME_LEN_SWEEP));
    wait_until_ns($realtime + REGISTER_DELAY_NS + 5.0);
    run_traffic_to(7, 100);
    check_midpoint_tables(6);
    push_mix_reports(1);
    run_traffic_to(8, 100);
    check_midpoint_tables(7);
    run_traffic_to(10, 20);
    wait_registers_settled();
    read_all_registers();
    finish_test();
  endtask

  task automatic push_mix_reports(int set);
    for (int sc = 1; sc <= MIX_SUBCARRIERS; sc++) begin
      case (correction_class[set][sc - 1])
        1: directed_reports.push_back('{sc: sc, corrected: 100, checked: 10000});
        2: directed_reports.push_back('{sc: sc, corrected: 5000, checked: 20000});
        default: ;
      endcase
    end
  endtask

  // Samples on the midpoints alone give e^2 = 256, so w is 128 before the
  // FEC correction
  task automatic check_midpoint_tables(int frame);
    for (int sc = 1; sc <= MIX_SUBCARRIERS; sc++) begin
      for (int d = 0; d < DIMS; d++) begin
        table_word_t word;
        int expected_w;
        word = model.last_estimate[d][sc];
        case (correction_class[frame - 6][sc - 1])
          1: expected_w = 120;
          2: expected_w = 102;
          default: expected_w = 128;
        endcase
        $display("frame %0d, subcarrier %0d, dimension %0d: w %0d, offsets %0d %0d %0d %0d", frame, sc, d,
                 word[13:0], word_pen(word, 0), word_pen(word, 1), word_pen(word, 2), word_pen(word, 3));
        if (word[13:0] != 14'(expected_w)) begin
          fail($sformatf("scenario did not reach w %0d for subcarrier %0d in frame %0d", expected_w, sc, frame));
        end
      end
    end
  endtask

  // =========================================================================
  // Test: squared-error wrap and saturated lane sums
  // =========================================================================

  localparam int WRAP_FRAME = 8200;

  function automatic block_symbols_t shape_wrap(block_symbols_t symbols, int frame, int position);
    if (frame == 0) begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic [36:0] symbol;
        symbol = '0;
        if (lane == 0) begin
          symbol[7:0] = 8'd127;
          symbol[15:8] = -8'sd128;
          symbol[23:16] = -8'sd127;
          symbol[31:24] = 8'd112;
        end else if (position < 4095) begin
          symbol[31:0] = {4{-8'sd128}};
        end else begin
          symbol[31:0] = {8'd112, -8'sd112, 8'd112, -8'sd112};
        end
        symbol[36] = 1'b1;
        symbols[37 * lane +: 37] = symbol;
      end
    end else if (frame == 2) begin
      for (int lane = 0; lane < LANES; lane++) begin
        symbols[37 * lane + 32 +: 4] = 4'd0;
      end
    end
    return symbols;
  endfunction

  task automatic test_wrap();
    table_word_t word;
    power_up(16, 4);
    set_frame_length(WRAP_FRAME);
    run_traffic_to(0, 600);
    write_register(ADDR_FRAME_LEN, FRAME_LEN_MIN);
    run_traffic_to(1, 0);
    run_traffic_to(1, 1);
    word = model.last_estimate[0][0];
    $display("wrapped lane sum gives w %0d for subcarrier 0, dimension 0", word[13:0]);
    if (word[13:0] != 14'd264) begin
      fail($sformatf("scenario did not reach the squared-error wrap (w %0d)", word[13:0]));
    end

    // Pilot counts of the long frame saturate in the lane sum
    run_traffic_to(1, 10);
    wait_registers_settled();
    read_registers('{8'h05, 8'h06, 8'h07, 8'h08});
    run_traffic_to(2, 250);
    finish_test();
  endtask

  // =========================================================================
  // Test: register ring
  // =========================================================================

  // Reads and writes for this node, for later nodes and already served
  localparam logic [15:0] LONE_HEADERS [15] = '{
    16'h0000, 16'h0003, 16'h8001, 16'h8002, 16'h8000,
    16'h0305, 16'h8A02, 16'h1F00, 16'h0101, 16'h8101,
    16'h4002, 16'hC001, 16'h2001, 16'hA002, 16'h6003
  };

  // The idle cycle after each lone header carries a word that would change
  // CTRL or FRAME_LEN if it were taken as data
  task automatic send_lone_headers();
    ring_packet packet;
    logic [15:0] value;
    realtime last_lone;

    foreach (LONE_HEADERS[i]) begin
      logic [15:0] idle_word;
      case (LONE_HEADERS[i][7:0])
        ADDR_CTRL: idle_word = 16'h0000;
        ADDR_FRAME_LEN: idle_word = 16'd700;
        default: idle_word = $urandom;
      endcase
      packet = new(LONE_HEADERS[i], idle_word);
      packet.lone = 1;
      ring_send(packet);
    end
    last_lone = $realtime;

    // No write is being applied, so the next one is taken
    packet = new({1'b1, 2'b00, 5'd0, 8'h3c}, 16'hffff);
    ring_send(packet);
    if (!packet.out_header[HDR_DONE]) begin
      fail($sformatf("write after lone headers left as 0x%04h, expected DONE", packet.out_header));
    end

    wait_until_ns(last_lone + REGISTER_DELAY_NS + READ_AGE_NS);
    ring_read(ADDR_CTRL, value);
    if (value !== 16'h0001) begin
      fail($sformatf("CTRL reads 0x%04h after lone headers", value));
    end
    ring_read(ADDR_FRAME_LEN, value);
    if (value !== 16'(FRAME_LEN_RESET)) begin
      fail($sformatf("FRAME_LEN reads %0d after lone headers", value));
    end
  endtask

  task automatic test_ring();
    logic [15:0] value;
    bit done;
    ring_packet first;
    ring_packet second;
    logic [7:0] read_only [7] = '{ADDR_ID, ADDR_STATUS, ADDR_FRAME_COUNT, 8'h05, 8'h08, 8'h09, 8'h3c};

    power_up(16, 4);
    wait_since_rise(ACCEPT_FIRST + 200);
    read_all_registers();
    read_registers('{8'h09, 8'h0f, 8'h10, 8'h40, 8'h80, 8'hff});
    send_lone_headers();

    // Packets for other nodes and served packets
    for (int i = 0; i < 40; i++) begin
      ring_packet packet;
      packet = background_packet();
      if (i % 10 == 9) begin
        packet.header = {1'b0, 2'b00, 5'd0, ADDR_ID};
      end
      ring_send(packet);
    end

    // Writes to read-only and unknown addresses are ignored
    foreach (read_only[i]) begin
      ring_packet packet;
      packet = new({1'b1, 2'b00, 5'd0, read_only[i]}, 16'hffff);
      ring_send(packet);
    end
    wait_until_ns($realtime + READ_AGE_NS + REGISTER_DELAY_NS);
    read_all_registers();
    read_registers('{8'h09, 8'h3c});

    // Short frame lengths are raised to the minimum, and a second write may be refused
    first = new({1'b1, 2'b00, 5'd0, ADDR_FRAME_LEN}, 16'd100);
    second = new({1'b1, 2'b00, 5'd0, ADDR_FRAME_LEN}, 16'd512);
    ring_queue.push_back(first);
    ring_send(second);
    $display("second write %0s", second.out_header[HDR_REFUSED] ? "refused" : "taken");
    wait_until_ns($realtime + READ_AGE_NS + REGISTER_DELAY_NS);
    ring_read(ADDR_FRAME_LEN, value);
    if (value != (second.out_header[HDR_REFUSED] ? 16'd384 : 16'd512)) begin
      fail($sformatf("FRAME_LEN reads %0d after writes of 100 and 512 (second %0s)", value,
                     second.out_header[HDR_REFUSED] ? "refused" : "taken"));
    end
    write_register(ADDR_FRAME_LEN, 16'd0);
    wait_until_ns($realtime + READ_AGE_NS + REGISTER_DELAY_NS);
    ring_read(ADDR_FRAME_LEN, value);
    if (value != 16'd384) begin
      fail($sformatf("FRAME_LEN reads %0d after a write of 0", value));
    end

    // No table flip at the start of frame 2 with the estimator disabled
    write_register(ADDR_CTRL, 16'h0000);
    wait_until_ns($realtime + REGISTER_DELAY_NS + 5.0);
    report_per_mille = 20;
    run_traffic_to(2, 30);
    if (model.flips != 0) begin
      fail("scenario expected no flip with the estimator disabled");
    end
    report_per_mille = 0;
    wait_registers_settled();
    read_registers('{ADDR_STATUS, ADDR_CTRL, ADDR_FRAME_COUNT});
    write_register(ADDR_CTRL, 16'h0001);
    wait_until_ns($realtime + REGISTER_DELAY_NS + 5.0);

    // Enabled again from the start of frame 3, so frame 4 flips
    report_per_mille = 20;
    run_traffic_to(4, 60);
    if (model.flips != 1) begin
      fail("scenario expected one flip after the estimator was enabled");
    end
    report_per_mille = 0;
    wait_registers_settled();
    read_all_registers();
    finish_test();
  endtask

  // =========================================================================
  // Tests: resets in mid-traffic
  // =========================================================================

  localparam int LONG_RESET = 800;

  task automatic test_reset_core();
    int position;
    ring_packet packet;
    realtime rise_time;
    realtime fall_time;
    logic [15:0] value;

    power_up(16, 4);
    set_frame_length(FRAME_LEN_MIN);
    report_per_mille = 30;
    ring_background = 1;
    position = $urandom_range(60, 250);
    run_traffic_to(3, position);
    report_per_mille = 0;

    // Reset with symbols, reports and ring packets in every cycle around it
    traffic_on = 1;
    traffic_stop_frame = -1;
    forced_report_cycles = '{cycle + 1, cycle + 16, cycle + 17};
    assert_core_reset(16);
    traffic_on = 0;
    dropped_window_until = DROP_LAST;
    while (core_reset_active) begin
      @(core_tick);
    end
    rise_time = $realtime;
    ring_background = 0;
    packet = new({1'b1, 2'b00, 5'd0, ADDR_FRAME_LEN}, 16'd500);
    ring_queue.push_front(packet);
    while (!packet.answered && !packet.dropped) begin
      @(ring_tick);
    end
    if (packet.dropped || !packet.out_header[HDR_DONE]) begin
      fail("write in the first ring cycle after the core reset was not taken");
    end
    $display("ring write taken %0.3f ns after rst_n rose", packet.header_time - rise_time);

    // Registers back at their reset values, then frames of 500 symbols
    wait_since_rise(430);
    read_registers('{ADDR_CTRL, ADDR_STATUS, ADDR_FRAME_COUNT, 8'h05, 8'h06, 8'h07, 8'h08, ADDR_FRAME_LEN});
    wait_until_ns(packet.data_time + REGISTER_DELAY_NS + 5.0);
    report_per_mille = 30;
    run_traffic_to(3, 60);
    report_per_mille = 0;
    wait_registers_settled();
    read_all_registers();

    // The core holds its reset values for the whole of a core reset, and a
    // read returns a copy at most 400 ns old, so reads later than that into
    // a long reset must show the reset values and not the last frame's.
    ring_read(ADDR_FRAME_LEN, value);
    if (value != 16'd500) begin
      fail($sformatf("FRAME_LEN reads %0d before the long core reset", value));
    end

    // Subcarriers 3 and 6 hold totals with the quarter correction when the
    // reset comes and get no report after it. Totals that survived the reset
    // would lower their w in the tables of frame 0. Every report is taken
    // and credited before the reset, so the totals are settled when it comes.
    for (int i = 0; i < 4; i++) begin
      directed_reports.push_back('{sc: 3, corrected: 5000, checked: 20000});
      directed_reports.push_back('{sc: 6, corrected: 5000, checked: 20000});
    end
    while (directed_reports.size() > 0) @(core_tick);
    wait_cycles(CREDIT_RETURN + 2);
    if (model.total_corrected[3] == 0 || model.total_corrected[6] == 0) begin
      fail("scenario did not place the reports for subcarriers 3 and 6 before the reset");
    end
    report_sc_avoid = '{3, 6};
    assert_core_reset(LONG_RESET);
    fall_time = $realtime;
    wait_until_ns(fall_time + (RESET_LAG + 4) * period_ns + READ_AGE_NS);
    read_all_registers();
    ring_read(ADDR_FRAME_LEN, value);
    if (value != 16'(FRAME_LEN_RESET)) begin
      fail($sformatf("FRAME_LEN reads %0d %0.1f ns into a core reset", value, $realtime - fall_time));
    end
    if (!core_reset_active) begin
      fail("scenario expected the reads to finish inside the long core reset");
    end

    // Copy follows the core again after the reset, then the tables of
    // frame 0 are in use in frame 2
    wait_since_rise(ACCEPT_FIRST - 20);
    read_all_registers();
    set_frame_length(FRAME_LEN_MIN);
    report_per_mille = 30;
    run_traffic_to(2, 300);
    report_per_mille = 0;
    finish_test();
  endtask

  task automatic test_reset_ring();
    logic [15:0] value;
    ring_packet packet;

    power_up(16, 4);
    set_frame_length(FRAME_LEN_MIN);
    report_per_mille = 30;
    ring_background = 1;
    traffic_on = 1;
    traffic_stop_frame = 3;
    traffic_stop_position = 50;

    // Minimum-length ring reset, then a read in its first ring cycle after
    while (model.frame_index < 1) @(core_tick);
    wait_cycles($urandom_range(20, 200));
    @(ring_tick);
    packet = new({1'b0, 2'b00, 5'd0, ADDR_CTRL}, 16'h1234);
    ring_reset_request = 4;
    while (!ring_reset_active) @(ring_tick);
    ring_background = 0;
    ring_queue.delete();
    ring_queue.push_back(packet);
    while (ring_reset_active) @(core_tick);
    directed_reports.push_back(random_report());
    while (!packet.answered && !packet.dropped) @(ring_tick);
    if (packet.dropped || packet.header_cycle != ring_rise_cycle) begin
      fail($sformatf("read in the first ring cycle after the ring reset was lost (sent in ring cycle %0d, reset ended %0d)",
                     packet.header_cycle, ring_rise_cycle));
    end
    ring_background = 1;

    // Longer ring reset drops the words that arrive during it
    while (model.frame_index < 2) @(core_tick);
    wait_cycles($urandom_range(20, 200));
    @(ring_tick);
    packet = new({1'b1, 2'b00, 5'd0, ADDR_CTRL}, 16'h0001);
    ring_reset_request = 12;
    while (!ring_reset_active) @(ring_tick);
    while (ring_reset_request > 0) @(ring_tick);
    ring_background = 0;
    ring_queue.delete();
    ring_queue.push_back(packet);
    while (!packet.answered && !packet.dropped) @(ring_tick);
    if (packet.dropped || packet.header_cycle != ring_rise_cycle || !packet.out_header[HDR_DONE]) begin
      fail("write in the first ring cycle after the ring reset was not taken");
    end
    ring_background = 1;

    while (traffic_on) @(core_tick);
    ring_background = 0;
    report_per_mille = 0;
    wait_registers_settled();
    read_all_registers();
    ring_read(ADDR_FRAME_LEN, value);
    if (value != 16'd384) begin
      fail($sformatf("FRAME_LEN reads %0d after ring resets", value));
    end

    // Packets whose header arrives in the second ring cycle after ring_rst_n
    // falls: the node drops their data words, so each header leaves as it
    // arrived and the write is not applied
    foreach (CUT_HEADERS[i]) begin
      send_header_into_ring_reset(CUT_HEADERS[i], 16'd501);
    end
    finish_test();
  endtask

  // A write to FRAME_LEN, a read for this node, and a write and a read for
  // later nodes
  localparam logic [15:0] CUT_HEADERS [4] = '{16'h8002, 16'h0002, 16'h8302, 16'h18A2};

  // ring_rst_n falls in ring cycle F for 6 ring cycles; the header goes in
  // ring cycle F + 2 and its data word in F + 3, from which the node drops
  // words. FRAME_LEN is read back once the node serves again.
  task automatic send_header_into_ring_reset(logic [15:0] header, logic [15:0] data);
    ring_packet packet;
    logic [15:0] value;
    logic [15:0] frame_len;

    ring_read(ADDR_FRAME_LEN, frame_len);
    wait_ring_cycles(4);
    packet = new(header, data);
    ring_reset_request = 6;
    while (!ring_reset_active) @(ring_tick);
    @(ring_tick);
    ring_queue.push_back(packet);
    while (!packet.answered && !packet.dropped) @(ring_sampled);
    @(ring_sampled);
    if (packet.header_cycle != ring_fall_cycle + 2) begin
      fail($sformatf("scenario sent header 0x%04h in ring cycle %0d, expected %0d", header, packet.header_cycle,
                     ring_fall_cycle + 2));
    end
    if (packet.out_header !== header) begin
      fail($sformatf("header 0x%04h sent in the second ring cycle after ring_rst_n fell left as 0x%04h, expected it unchanged",
                     header, packet.out_header));
    end
    if (packet.answered || !packet.dropped) begin
      fail($sformatf("data word of header 0x%04h sent in the third ring cycle after ring_rst_n fell was not dropped", header));
    end
    while (ring_reset_active) @(ring_tick);
    wait_until_ns($realtime + REGISTER_DELAY_NS + READ_AGE_NS);
    ring_read(ADDR_FRAME_LEN, value);
    if (value !== frame_len) begin
      fail($sformatf("FRAME_LEN reads %0d after header 0x%04h cut by a ring reset, expected %0d", value, header, frame_len));
    end
  endtask

  // Both resets at their minimum lengths while the ring node takes a write
  // that clears EST_EN or sets FRAME_LEN to 700. rst_n falls at the first
  // core edge from core_offset core cycles after the ring edge that drives
  // the data word. ring_rst_n falls at the ring edge nearest to that, so
  // that one rising ring edge samples both, or ring_delay ring cycles
  // later, or with a ring_delay of -1 at the last ring edge before rst_n
  // rises.
  task automatic held_write_trial(bit to_ctrl, int core_offset, int ring_delay);
    logic [7:0] address;
    logic [15:0] value;
    ring_packet packet;
    realtime reference_time;
    realtime data_time;
    realtime fall_time;
    realtime rise_time;
    int data_cycle;
    int ring_fall;
    int latest;
    logic [15:0] ctrl;
    logic [15:0] frame_len;

    address = to_ctrl ? ADDR_CTRL : ADDR_FRAME_LEN;
    value = to_ctrl ? 16'h0000 : 16'd700;

    // Ring clock phase moves between trials
    ring_step = RING_STEP_NS;
    wait_ring_cycles(2);

    // Ring and core edges of the trial
    reference_time = $realtime;
    data_cycle = ring_cycle + 6;
    data_time = reference_time + 6 * RING_PERIOD_NS;
    fall_time = $ceil((data_time + core_offset * period_ns) / period_ns - 1.0e-6) * period_ns;
    rise_time = fall_time + 16 * period_ns;
    ring_fall = ring_cycle + int'($floor((fall_time - reference_time) / RING_PERIOD_NS + 0.5));
    latest = ring_cycle + int'($floor((rise_time - reference_time) / RING_PERIOD_NS + 1.0e-6));
    ring_fall = (ring_delay < 0) ? latest : ring_fall + ring_delay;
    if (ring_fall > latest || ring_fall < data_cycle - 1) begin
      fail($sformatf("trial places ring_rst_n in ring cycle %0d, outside %0d to %0d", ring_fall, data_cycle - 1, latest));
    end
    $display("write of 0x%04h to 0x%02h, then rst_n falls at %0.2f ns and ring_rst_n at %0.2f ns from its data word",
             value, address, fall_time - data_time, (ring_fall - data_cycle) * RING_PERIOD_NS);

    // The node takes the write, and the resets that follow lose it
    packet = new({1'b1, 2'b00, 5'd0, address}, value);
    packet.lost = 1;
    ring_reset_at = ring_fall;
    fork
      begin
        while ($realtime + period_ns < fall_time - 1.0e-3) @(core_tick);
        assert_core_reset(16);
        if ($realtime - fall_time > 1.0e-3 || fall_time - $realtime > 1.0e-3) begin
          fail($sformatf("trial planned rst_n to fall at %0.3f ns", fall_time));
        end
      end
      begin
        while (ring_cycle < data_cycle - 2) @(ring_tick);
        ring_queue.push_back(packet);
      end
    join
    while (core_reset_active || ring_reset_active || ring_reset_request > 0 || ring_reset_at >= 0) @(core_tick);
    if (!packet.sent_data || packet.data_time - data_time - RING_PERIOD_NS / 2.0 > 1.0e-3
        || data_time + RING_PERIOD_NS / 2.0 - packet.data_time > 1.0e-3) begin
      fail("trial did not place the write's data word in the planned ring cycle");
    end

    // Registers at their reset values once a held write would have been
    // applied and the read copy has followed it
    wait_since_rise(int'((REGISTER_DELAY_NS + READ_AGE_NS) / period_ns) + 1);
    ring_read(ADDR_CTRL, ctrl);
    ring_read(ADDR_FRAME_LEN, frame_len);
    if (ctrl !== 16'h0001 || frame_len !== 16'(FRAME_LEN_RESET)) begin
      fail($sformatf("after both resets around a write of 0x%04h to 0x%02h, CTRL reads 0x%04h and FRAME_LEN %0d",
                     value, address, ctrl, frame_len));
    end
  endtask

  task automatic test_reset_both();
    ring_packet packet;
    logic [15:0] value;
    int estimated;

    power_up(16, 4);
    set_frame_length(FRAME_LEN_MIN);
    report_per_mille = 30;
    ring_background = 1;
    run_traffic_to(2, $urandom_range(20, 360));
    report_per_mille = 0;

    // Both resets at their minimum lengths while symbols keep coming
    traffic_on = 1;
    traffic_stop_frame = -1;
    forced_report_cycles = '{cycle + 16, cycle + 17};
    assert_core_reset(16);
    ring_reset_request = 4;
    traffic_on = 0;
    dropped_window_until = DROP_LAST;
    packet = new({1'b0, 2'b00, 5'd0, ADDR_ID}, 16'h0000);
    while (!ring_reset_active) @(ring_tick);
    ring_background = 0;
    ring_queue.delete();
    ring_queue.push_back(packet);
    while (!packet.answered && !packet.dropped) @(ring_tick);
    if (packet.dropped || packet.header_cycle != ring_rise_cycle) begin
      fail("read in the first ring cycle after the ring reset was lost");
    end

    // Symbols are taken again from cycle 256 with the default frame length
    wait_since_rise(ACCEPT_FIRST - 1);
    traffic_on = 1;
    traffic_stop_frame = 0;
    traffic_stop_position = 420;
    report_per_mille = 30;
    wait_since_rise(ACCEPT_FIRST + 1);
    if (model.frame_index != 0 || model.frame_start_cycle != core_rise_cycle + ACCEPT_FIRST) begin
      fail("scenario expected frame 0 to start 256 cycles after rst_n rose");
    end
    wait_since_rise(450);
    read_registers('{ADDR_CTRL, ADDR_FRAME_LEN, ADDR_STATUS, ADDR_FRAME_COUNT, 8'h05, 8'h06, 8'h07, 8'h08});
    ring_read(ADDR_FRAME_LEN, value);
    if (value != 16'd1024) begin
      fail($sformatf("FRAME_LEN reads %0d after a core reset", value));
    end
    while (traffic_on) @(core_tick);
    report_per_mille = 0;

    // Power-up order with a write held in the ring node. The core falls
    // first or the ring falls first, within one ring cycle, then the ring
    // falls one, two or the most ring cycles after the core.
    for (int offset = -7; offset <= 7; offset++) begin
      held_write_trial(offset % 2 != 0, offset, 0);
    end
    for (int offset = -16; offset <= 4; offset += 2) begin
      held_write_trial(offset % 4 == 0, offset + seed % 2, -1);
    end
    for (int offset = -8; offset <= 4; offset += 4) begin
      held_write_trial(1, offset, 1 + ((offset + 8) / 4) % 2);
    end

    // Tables estimated from frame 0 are in use in frame 2, which a lost
    // EST_EN would have prevented
    set_frame_length(FRAME_LEN_MIN);
    report_per_mille = 30;
    run_traffic_to(2, 150);
    report_per_mille = 0;
    if (model.flips != 1) begin
      fail($sformatf("scenario expected one table flip by frame 2, the model made %0d", model.flips));
    end
    estimated = 0;
    for (int sc = 0; sc < SUBCARRIERS; sc++) begin
      if (model.tables[0][0][model.active_page][sc] != make_word(W_RESET, 0, 0, 0, 0)) begin
        estimated++;
      end
    end
    if (estimated == 0) begin
      fail("scenario left the default tables in use in frame 2");
    end
    wait_registers_settled();
    read_registers('{ADDR_CTRL, ADDR_FRAME_LEN, ADDR_STATUS, ADDR_FRAME_COUNT});
    finish_test();
  endtask

  // =========================================================================
  // Test: resets during a ring-to-core register write
  // =========================================================================

  task automatic write_under_reset(bit core, int offset, logic [15:0] old_value, logic [15:0] new_value,
                                   output logic [15:0] result);
    ring_packet packet;
    logic [15:0] ctrl;
    packet = new({1'b1, 2'b00, 5'd0, ADDR_FRAME_LEN}, new_value);
    packet.outcome_unknown = 1;
    if (!core) begin
      packet.reset_offset = offset;
    end
    ring_queue.push_back(packet);
    while (!packet.sent_data) @(core_tick);
    if (core) begin
      wait_cycles(offset);
      assert_core_reset(16);
      while (core_reset_active) @(core_tick);

      // The write may still be applied after the reset ends
      model.register_write_unknown(ADDR_FRAME_LEN, $realtime);
    end
    while (!packet.answered && !packet.dropped) @(ring_tick);
    while (ring_reset_active || ring_reset_request > 0 || ring_reset_at >= 0) @(ring_tick);

    wait_until_ns(packet.data_time + 2.0 * READ_AGE_NS + (core ? 20.0 : 0.0));
    ring_read(ADDR_FRAME_LEN, result);
    ring_read(ADDR_CTRL, ctrl);
    if (result !== old_value && result !== new_value) begin
      fail($sformatf("%s reset %0d cycles into a FRAME_LEN write left 0x%04h, neither 0x%04h nor 0x%04h",
                     core ? "core" : "ring", offset, result, old_value, new_value));
    end
    if (ctrl !== 16'h0001) begin
      fail($sformatf("CTRL reads 0x%04h after a FRAME_LEN write under reset", ctrl));
    end
    model.register_settle(ADDR_FRAME_LEN, result, packet.data_time + REGISTER_DELAY_NS);
  endtask

  task automatic test_write_reset();
    logic [15:0] current;
    logic [15:0] result;
    logic [15:0] value;
    ring_packet first;
    ring_packet again;
    real visible_ns;
    real busy_ns;
    real span_ns;
    int ring_offsets;
    int core_offsets;
    int applied;

    power_up(16, 4);
    wait_until_ns($realtime + READ_AGE_NS);

    // Transfer span until a read shows the write and a new write is taken
    first = new({1'b1, 2'b00, 5'd0, ADDR_FRAME_LEN}, 16'h5a5a);
    ring_send(first);
    if (!first.out_header[HDR_DONE]) begin
      fail("first write after reset was refused");
    end
    do begin
      again = new({1'b1, 2'b00, 5'd0, ADDR_FRAME_LEN}, 16'h5a5a);
      ring_send(again);
    end while (!again.out_header[HDR_DONE]);
    busy_ns = again.header_time - first.data_time;
    do begin
      ring_read(ADDR_FRAME_LEN, value);
    end while (value != 16'h5a5a && $realtime < first.data_time + 2.0 * READ_AGE_NS);
    visible_ns = $realtime - first.data_time;
    if (value != 16'h5a5a) begin
      fail("write of FRAME_LEN not visible to reads within 800 ns");
    end
    span_ns = (busy_ns > visible_ns) ? busy_ns : visible_ns;
    $display("write transfer: next write taken after %0.1f ns, visible to reads after %0.1f ns", busy_ns, visible_ns);
    wait_until_ns(again.data_time + 2.0 * READ_AGE_NS);
    current = 16'h5a5a;

    // Ring reset in each ring cycle of the span
    ring_offsets = int'(span_ns / RING_PERIOD_NS) + 2;
    applied = 0;
    for (int offset = 0; offset <= ring_offsets; offset++) begin
      write_under_reset(0, offset, current, ~current, result);
      if (result == ~current) begin
        applied++;
      end
      current = result;
    end
    $display("ring reset from 1 to %0d ring cycles after the header: write applied %0d times, lost %0d times",
             ring_offsets + 1, applied, ring_offsets + 1 - applied);

    // Core reset in each core cycle of the span
    core_offsets = int'(span_ns / period_ns) + 4;
    applied = 0;
    for (int offset = 0; offset <= core_offsets; offset++) begin
      write_under_reset(1, offset, 16'(FRAME_LEN_RESET), 16'hfbff, result);
      if (result == 16'hfbff) begin
        applied++;
      end
    end
    $display("core reset in core cycles 0 to %0d after the data word: write applied %0d times, lost %0d times",
             core_offsets, applied, core_offsets + 1 - applied);
    finish_test();
  endtask

  // =========================================================================
  // Test: report credits
  // =========================================================================

  task automatic wait_credits(int count);
    while (decoder_credits < count) @(core_tick);
  endtask

  task automatic test_credits();
    int credit_cycle;
    report_t r;

    // Decoder starts counting as late as cycle 200
    decoder_start = CREDIT_FIRST;
    report_any_time = 1;
    power_up(16, 4);
    wait_since_rise(CREDIT_LAST + 1);
    if (decoder_credits != CREDIT_DEPTH) begin
      fail($sformatf("decoder counting from cycle %0d holds %0d credits", decoder_start, decoder_credits));
    end

    // Reports and returns
    for (int i = 0; i < 24; i++) begin
      directed_reports.push_back(random_report());
    end
    while (directed_reports.size() > 0) @(core_tick);
    wait_cycles(CREDIT_RETURN + 2);
    wait_credits(CREDIT_DEPTH);

    // Buffer full at reset, reports in the first and last reset cycles
    for (int i = 0; i < CREDIT_DEPTH; i++) begin
      directed_reports.push_back(random_report());
    end
    while (directed_reports.size() > 0) @(core_tick);
    decoder_start = 150;
    forced_report_cycles = '{cycle + 1, cycle + 16};
    assert_core_reset(16);
    wait_since_rise(CREDIT_LAST + 100);
    if (decoder_credits != CREDIT_DEPTH) begin
      fail($sformatf("decoder holds %0d credits after a reset with the buffer full", decoder_credits));
    end

    // Credit pulse in flight at reset and a report in the first cycle after
    decoder_start = 0;
    directed_reports.push_back(random_report());
    while (directed_reports.size() > 0) @(core_tick);
    credit_cycle = $urandom_range(0, 3);
    wait_cycles(credit_cycle);
    forced_report_cycles = '{cycle + 17};
    assert_core_reset(16);
    wait_since_rise(CREDIT_LAST + 100);
    if (decoder_credits != CREDIT_DEPTH) begin
      fail($sformatf("decoder holds %0d credits after a reset with a credit in flight", decoder_credits));
    end

    // Back-to-back reports while credits return
    for (int i = 0; i < 40; i++) begin
      r = random_report();
      directed_reports.push_back(r);
    end
    while (directed_reports.size() > 0) @(core_tick);
    wait_cycles(CREDIT_RETURN + 2);
    if (decoder_credits != CREDIT_DEPTH) begin
      fail($sformatf("decoder holds %0d credits after the last return", decoder_credits));
    end
    finish_test();
  endtask

  // =========================================================================
  // Start and watchdog
  // =========================================================================

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    model = new(period_ns);
    model.core_reset(0, 0.0);
    $display("test %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns);

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(0.37 + 0.4 * (seed % 7));
        forever begin
          #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;

          // A step lengthens one high phase, which moves ring_clk against
          // clk without a short cycle. Ten steps give ten core phases.
          if (ring_clk && ring_step > 0.0) begin
            #(ring_step);
            ring_step = 0.0;
          end
        end
      end
      begin
        #(WATCHDOG_NS);
        fail("watchdog expired");
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "frames": test_frames();
      "wrap": test_wrap();
      "ring": test_ring();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "reset_both": test_reset_both();
      "write_reset": test_write_reset();
      "credits": test_credits();
      default: fail({"unknown test ", test_name});
    endcase
  end

endmodule
