--- a/rtl/lane/sdm_accumulator.sv
+++ b/rtl/lane/sdm_accumulator.sv
@@ -169,8 +169,12 @@
   logic [ENTRY_WIDTH-1:0]   operand;
   logic [COUNT_WIDTH-1:0]   operand_count;
   logic [SQERR_WIDTH-1:0]   operand_sqerr;
+  logic [8:0]               delta_sqerr;
+  logic                     delta_count;
   logic [9:0]               low_sum;
   logic [SQERR_WIDTH-10:0]  high_plus;
+  logic                     high_full;
+  logic                     saturate;
   logic [COUNT_WIDTH-1:0]   next_count;
   logic [SQERR_WIDTH-1:0]   next_sqerr;
   logic [ENTRY_WIDTH-1:0]   next_entry;
@@ -190,13 +194,21 @@
   assign operand_count = operand[COUNT_WIDTH-1:0];
   assign operand_sqerr = operand[ENTRY_WIDTH-1:COUNT_WIDTH];
 
+  // Pilot updates add nothing. The gate sits on the loop register's outputs,
+  // ahead of the adders, so it stays out of the one-cycle loop.
+  assign delta_sqerr = loop_pilot ? 9'd0 : loop_sqerr;
+  assign delta_count = !loop_pilot;
+
   // The squared error is added as a carry-select sum: nine low bits take the
   // delta while the upper bits are incremented beside them, so the loop
-  // carries one short adder and a select.
-  assign low_sum    = {1'b0, operand_sqerr[8:0]} + {1'b0, loop_sqerr};
+  // carries one short adder and a select. A carry out of the full field
+  // saturates it at all ones.
+  assign low_sum    = {1'b0, operand_sqerr[8:0]} + {1'b0, delta_sqerr};
   assign high_plus  = operand_sqerr[SQERR_WIDTH-1:9] + 1'b1;
-  assign next_sqerr = {low_sum[9] ? high_plus : operand_sqerr[SQERR_WIDTH-1:9], low_sum[8:0]};
-  assign next_count = operand_count + 1'b1;
+  assign high_full  = &operand_sqerr[SQERR_WIDTH-1:9];
+  assign saturate   = low_sum[9] & high_full;
+  assign next_sqerr = saturate ? '1 : {low_sum[9] ? high_plus : operand_sqerr[SQERR_WIDTH-1:9], low_sum[8:0]};
+  assign next_count = operand_count + COUNT_WIDTH'(delta_count);
   assign next_entry = loop_clear ? '0 : {next_sqerr, next_count};
 
   always_ff @(posedge clk) begin
