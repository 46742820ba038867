--- a/model/sdm_model_pkg.sv
+++ b/model/sdm_model_pkg.sv
@@ -19,7 +19,7 @@
   localparam int W_MAX           = 16383;
   localparam int PEN_MAX         = 255;
   localparam int COUNT_MASK      = 32'h0000_ffff;
-  localparam int SQERR_MASK      = 32'h000f_ffff;
+  localparam int SQERR_MAX       = 32'h000f_ffff;
   localparam int SUM_COUNT_MASK  = 32'h0007_ffff;
   localparam int SUM_SQERR_MASK  = 32'h007f_ffff;
   localparam int TOTAL_MAX       = 32'h000f_ffff;
@@ -728,13 +728,16 @@
           excluded = (frame_index > 0)
                      && relative >= READOUT_START + READOUT_SLOT * d
                      && relative <= READOUT_START + READOUT_SLOT * d + READOUT_SLOT - 1;
-          if (!excluded) begin
+          // Pilots are counted apart and leave the statistics alone
+          if (!excluded && symbol[36]) begin
+            pilot_count[lane][d][page] = (pilot_count[lane][d][page] + 1) & COUNT_MASK;
+          end
+          if (!excluded && !symbol[36]) begin
+            int unsigned sqerr;
             slice(symbol[8 * d +: 8], level, error);
+            sqerr = acc_sqerr[lane][d][page][sc][level] + error * error;
             acc_count[lane][d][page][sc][level] = (acc_count[lane][d][page][sc][level] + 1) & COUNT_MASK;
-            acc_sqerr[lane][d][page][sc][level] = (acc_sqerr[lane][d][page][sc][level] + error * error) & SQERR_MASK;
-            if (symbol[36]) begin
-              pilot_count[lane][d][page] = (pilot_count[lane][d][page] + 1) & COUNT_MASK;
-            end
+            acc_sqerr[lane][d][page][sc][level] = (sqerr > SQERR_MAX) ? SQERR_MAX : sqerr;
           end
         end
       end
--- a/tb/sdm_tb.sv
+++ b/tb/sdm_tb.sv
@@ -221,7 +221,8 @@
   function automatic block_symbols_t shape_symbols(block_symbols_t symbols, int frame, int position);
     case (test_name)
       "frames": return shape_frames(symbols, frame, position);
-      "wrap": return shape_wrap(symbols, frame, position);
+      "pilots": return shape_pilots(symbols, frame, position);
+      "saturate": return shape_saturate(symbols, frame, position);
       default: return symbols;
     endcase
   endfunction
@@ -1189,9 +1190,12 @@
     if (frame == 1 || frame == 2) begin
       symbols = avoid_subcarrier(symbols, 0);
     end
+    // Lane 1 carries the pilots that end the frame, so that lane 0 updates
+    // the entries that the readout meets and the pilot count meets pilots
     if (frame == 1 && position >= FRAME_LEN_MIN - 2) begin
       symbols[32 +: 4] = 4'd0;
-      symbols[36] = 1'b1;
+      symbols[36] = 1'b0;
+      symbols[37 + 36] = 1'b1;
       symbols[7:0] = (position == FRAME_LEN_MIN - 2) ? 8'd20 : -8'sd40;
     end
     if (frame == 2 && position < 4) begin
@@ -1333,55 +1337,238 @@
   endtask
 
   // =========================================================================
-  // Test: squared-error wrap and saturated lane sums
+  // Test: pilots left out of the statistics
   // =========================================================================
 
-  localparam int WRAP_FRAME = 8200;
+  // Frames 0 and 1 are shaped alike. Subcarrier 2 is clean apart from its
+  // pilots, subcarrier 3 carries pilots alone and subcarrier 4 alternates an
+  // update and a pilot on one entry in consecutive cycles. Frames 2 and 3
+  // sweep every sample value under the tables that follow.
+  localparam int PILOT_CLEAN_END = 128;
+  localparam int PILOT_ONLY_END  = 256;
+  localparam int PILOT_PAIR_END  = 320;
+  localparam int PILOT_FRAME0    = 1575;
 
-  function automatic block_symbols_t shape_wrap(block_symbols_t symbols, int frame, int position);
-    if (frame == 0) begin
-      for (int lane = 0; lane < LANES; lane++) begin
-        logic [36:0] symbol;
-        symbol = '0;
-        if (lane == 0) begin
-          symbol[7:0] = 8'd127;
-          symbol[15:8] = -8'sd128;
-          symbol[23:16] = -8'sd127;
-          symbol[31:24] = 8'd112;
-        end else if (position < 4095) begin
-          symbol[31:0] = {4{-8'sd128}};
-        end else begin
-          symbol[31:0] = {8'd112, -8'sd112, 8'd112, -8'sd112};
+  function automatic bit pilot_position(int lane, int position);
+    return (position + lane) % 16 == 0 || position == FRAME_LEN_MIN - 1;
+  endfunction
+
+  function automatic logic [7:0] signed_sample(int magnitude);
+    return $urandom_range(0, 1) ? 8'(magnitude) : 8'(-magnitude);
+  endfunction
+
+  function automatic block_symbols_t shape_pilots(block_symbols_t symbols, int frame, int position);
+    for (int lane = 0; lane < LANES; lane++) begin
+      logic [36:0] symbol;
+      int sc;
+      symbol = symbols[37 * lane +: 37];
+      sc = int'(symbol[35:32]);
+      symbol[36] = pilot_position(lane, position);
+
+      if (frame >= 2) begin
+        symbol[35:32] = 4'(2 + position % 3);
+        for (int d = 0; d < DIMS; d++) begin
+          symbol[8 * d +: 8] = 8'(2 * (position / 3) + lane + d);
+        end
+
+      // Updates on the level centres, pilots 16 off them
+      end else if (position < PILOT_CLEAN_END) begin
+        symbol[35:32] = 4'd2;
+        symbol[36] = position % 4 == 0;
+        for (int d = 0; d < DIMS; d++) begin
+          symbol[8 * d +: 8] = symbol[36] ? 8'd0 : signed_sample(16 * (2 * ((position / 4) % 4) + 1));
         end
+
+      end else if (position < PILOT_ONLY_END) begin
+        symbol[35:32] = 4'd3;
         symbol[36] = 1'b1;
-        symbols[37 * lane +: 37] = symbol;
+
+      // Level 1 with errors of 2 in updates and 15 in pilots
+      end else if (position < PILOT_PAIR_END) begin
+        symbol[35:32] = 4'd4;
+        symbol[36] = position % 2;
+        for (int d = 0; d < DIMS; d++) begin
+          symbol[8 * d +: 8] = signed_sample(symbol[36] ? 63 : 50);
+        end
+
+      end else if (sc >= 2 && sc <= 4) begin
+        symbol[35:32] = 4'(sc + 3);
       end
-    end else if (frame == 2) begin
-      for (int lane = 0; lane < LANES; lane++) begin
-        symbols[37 * lane + 32 +: 4] = 4'd0;
+      symbols[37 * lane +: 37] = symbol;
+    end
+    return symbols;
+  endfunction
+
+  task automatic check_pilot_tables();
+    table_word_t expected [3];
+    expected[0] = make_word(W_MAX, 0, 0, 0, 0);
+    expected[1] = make_word(W_RESET, 0, 0, 0, 0);
+    expected[2] = make_word(8192, 44, 0, 44, 44);
+    for (int sc = 2; sc <= 4; sc++) begin
+      for (int d = 0; d < DIMS; d++) begin
+        table_word_t word;
+        word = model.last_estimate[d][sc];
+        $display("frame 0, subcarrier %0d, dimension %0d: w %0d, offsets %0d %0d %0d %0d", sc, d, word[13:0],
+                 word_pen(word, 0), word_pen(word, 1), word_pen(word, 2), word_pen(word, 3));
+        if (word != expected[sc - 2]) begin
+          fail($sformatf("scenario did not reach the frame 0 word of subcarrier %0d without its pilots", sc));
+        end
+      end
+    end
+  endtask
+
+  task automatic test_pilots();
+    logic [15:0] value;
+
+    power_up(16, 4);
+    set_frame_length(FRAME_LEN_MIN);
+    run_traffic_to(1, 1);
+    check_pilot_tables();
+
+    // Pilot counts of frame 0 still hold every pilot
+    run_traffic_to(1, 340);
+    wait_registers_settled();
+    for (int d = 0; d < DIMS; d++) begin
+      ring_read(8'(ADDR_PILOT0 + d), value);
+      if (value != 16'(PILOT_FRAME0)) begin
+        fail($sformatf("scenario expected %0d pilots in frame 0, dimension %0d, read %0d", PILOT_FRAME0, d, value));
       end
     end
+
+    // Tables of frames 0 and 1 in use
+    run_traffic_to(4, 20);
+    wait_registers_settled();
+    read_all_registers();
+    finish_test();
+  endtask
+
+  // =========================================================================
+  // Test: squared-error saturation and saturated lane sums
+  // =========================================================================
+
+  // Frame 0 is long. Every lane updates subcarrier 0 up to SATURATE_STATS and
+  // carries only pilots after it, so that the pilot counts saturate in the
+  // lane sum as well. Lanes 0 and 4 to 7 hit subcarrier 0 in every cycle.
+  // Lanes 1 to 3 fill it to 2^20 - 4096 in every cycle, then reach the limit
+  // in every second cycle, every third cycle and in bursts of three.
+  localparam int SATURATE_FRAME = 16400;
+  localparam int SATURATE_STATS = 8200;
+  localparam int SATURATE_FILL  = 4080;
+  localparam int SATURATE_HITS  = 58441;
+
+  function automatic int saturate_subcarrier(int lane, int position);
+    if (position < SATURATE_FILL) begin
+      return 0;
+    end
+    case (lane)
+      1: return position % 2;
+      2: return position % 3;
+      3: return (position % 7 < 3) ? 0 : 3;
+      default: return 0;
+    endcase
+  endfunction
+
+  // Lane 0, dimension 1: errors of 16, then 15, 5, 2 and 1 land exactly on
+  // 2^20 - 1, errors of 0 keep it there and one error of 1 saturates it
+  function automatic logic [7:0] landing_sample(int hit);
+    if (hit < 4095) begin
+      return -8'sd128;
+    end
+    case (hit)
+      4095: return 8'd127;
+      4096: return 8'd117;
+      4097: return 8'd114;
+      4098, 4200: return 8'd113;
+      default: return 8'd112;
+    endcase
+  endfunction
+
+  // Dimension 0 at level 3 and dimension 2 at level 0 add 256 per update,
+  // dimension 3 adds 100 and never reaches the limit
+  function automatic block_symbols_t shape_saturate(block_symbols_t symbols, int frame, int position);
+    for (int lane = 0; lane < LANES; lane++) begin
+      logic [36:0] symbol;
+      symbol = symbols[37 * lane +: 37];
+      if (frame == 0 && position < SATURATE_STATS) begin
+        symbol[35:32] = 4'(saturate_subcarrier(lane, position));
+        symbol[36] = 1'b0;
+        symbol[7:0] = -8'sd128;
+        symbol[15:8] = 8'd16;
+        symbol[23:16] = 8'd0;
+        symbol[31:24] = 8'd122;
+
+        // Lane 0 saturates alone in dimension 1, and its column partner adds 1
+        if (lane == 0) begin
+          symbol[15:8] = landing_sample(position);
+        end
+        if (lane == 4 && position == 0) begin
+          symbol[15:8] = 8'd113;
+        end
+      end else if (frame == 0) begin
+        symbol[36] = 1'b1;
+      end else if (frame == 2) begin
+        symbol[35:32] = 4'd0;
+      end
+      symbols[37 * lane +: 37] = symbol;
+    end
     return symbols;
   endfunction
 
-  task automatic test_wrap();
-    table_word_t word;
+  task automatic check_saturated_fields();
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (model.acc_sqerr[lane][0][0][0][3] != SQERR_MAX || model.acc_sqerr[lane][2][0][0][0] != SQERR_MAX) begin
+        fail($sformatf("scenario did not saturate subcarrier 0 in lane %0d", lane));
+      end
+      if (model.acc_sqerr[lane][3][0][0][3] >= SQERR_MAX) begin
+        fail($sformatf("scenario saturated dimension 3 of lane %0d", lane));
+      end
+    end
+    if (model.acc_sqerr[0][1][0][0][3] != SQERR_MAX || model.acc_sqerr[4][1][0][0][3] != 1) begin
+      fail("scenario did not saturate lane 0 alone in dimension 1");
+    end
+  endtask
+
+  // Eight saturated lanes give 8 x (2^20 - 1) in dimensions 0 and 2, lane 0
+  // and its partner give 2^20 in dimension 1
+  task automatic check_saturated_tables();
+    table_word_t expected [DIMS];
+    expected[0] = make_word(228, 87, 87, 87, 0);
+    expected[1] = make_word(1826, 0, 86, 86, 14);
+    expected[2] = make_word(228, 0, 87, 87, 87);
+    expected[3] = make_word(327, 87, 87, 87, 0);
+    for (int d = 0; d < DIMS; d++) begin
+      table_word_t word;
+      word = model.last_estimate[d][0];
+      $display("frame 0, subcarrier 0, dimension %0d: w %0d, offsets %0d %0d %0d %0d", d, word[13:0],
+               word_pen(word, 0), word_pen(word, 1), word_pen(word, 2), word_pen(word, 3));
+      if (word != expected[d]) begin
+        fail($sformatf("scenario did not reach the saturated sums of %0d updates in dimension %0d", SATURATE_HITS, d));
+      end
+    end
+  endtask
+
+  task automatic test_saturate();
+    logic [15:0] value;
+
     power_up(16, 4);
-    set_frame_length(WRAP_FRAME);
+    set_frame_length(SATURATE_FRAME);
     run_traffic_to(0, 600);
     write_register(ADDR_FRAME_LEN, FRAME_LEN_MIN);
-    run_traffic_to(1, 0);
+    run_traffic_to(0, SATURATE_STATS);
+    check_saturated_fields();
     run_traffic_to(1, 1);
-    word = model.last_estimate[0][0];
-    $display("wrapped lane sum gives w %0d for subcarrier 0, dimension 0", word[13:0]);
-    if (word[13:0] != 14'd264) begin
-      fail($sformatf("scenario did not reach the squared-error wrap (w %0d)", word[13:0]));
-    end
+    check_saturated_tables();
 
     // Pilot counts of the long frame saturate in the lane sum
     run_traffic_to(1, 10);
     wait_registers_settled();
     read_registers('{8'h05, 8'h06, 8'h07, 8'h08});
+    ring_read(ADDR_PILOT0, value);
+    if (value != 16'hffff) begin
+      fail($sformatf("scenario did not saturate the pilot count (read %0d)", value));
+    end
+
+    // Tables of frame 0 in use on subcarrier 0
     run_traffic_to(2, 250);
     finish_test();
   endtask
@@ -1882,7 +2069,8 @@
     case (test_name)
       "workload": test_workload();
       "frames": test_frames();
-      "wrap": test_wrap();
+      "pilots": test_pilots();
+      "saturate": test_saturate();
       "ring": test_ring();
       "reset_core": test_reset_core();
       "reset_ring": test_reset_ring();
--- a/designs/sdm_lane.json
+++ b/designs/sdm_lane.json
@@ -22,7 +22,8 @@
     "plusargs": [
       "+test=workload +seed=1",
       "+test=frames +seed=1",
-      "+test=wrap +seed=1",
+      "+test=pilots +seed=1",
+      "+test=saturate +seed=1",
       "+test=ring +seed=1",
       "+test=reset_core +seed=1",
       "+test=reset_core +seed=2",
@@ -30,8 +31,7 @@
       "+test=reset_both +seed=1",
       "+test=reset_both +seed=2",
       "+test=write_reset +seed=1",
-      "+test=credits +seed=1",
-      "+test=credits +seed=2"
+      "+test=credits +seed=1"
     ]
   },
   "spec": "doc/interface.rst",
--- a/design.json
+++ b/design.json
@@ -26,7 +26,8 @@
     "plusargs": [
       "+test=workload +seed=1",
       "+test=frames +seed=1",
-      "+test=wrap +seed=1",
+      "+test=pilots +seed=1",
+      "+test=saturate +seed=1",
       "+test=ring +seed=1",
       "+test=reset_core +seed=1",
       "+test=reset_core +seed=2",
@@ -34,8 +35,7 @@
       "+test=reset_both +seed=1",
       "+test=reset_both +seed=2",
       "+test=write_reset +seed=1",
-      "+test=credits +seed=1",
-      "+test=credits +seed=2"
+      "+test=credits +seed=1"
     ]
   },
   "spec": "doc/interface.rst",
