// ---------------------------------------------------------------------------
// sdm_cell_model_tb.sv : unknown clock edges in the kit's cell models
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module sdm_cell_model_tb;

  logic clk = 1'b0;

  // =========================================================================
  // Gate open
  // =========================================================================

  logic open_clk;
  logic open_qn;

  ICGx1_ASAP7_75t_R u_open_gate (
    .CLK  (clk),
    .ENA  (1'b1),
    .SE   (1'b0),
    .GCLK (open_clk)
  );

  DFFHQNx1_ASAP7_75t_R u_open_flop (
    .CLK (open_clk),
    .D   (1'b0),
    .QN  (open_qn)
  );

  // =========================================================================
  // Gate enable unknown
  // =========================================================================

  logic unknown_clk;
  logic unknown_qn;
  logic behavioural_q;

  ICGx1_ASAP7_75t_R u_unknown_gate (
    .CLK  (clk),
    .ENA  (1'bx),
    .SE   (1'b0),
    .GCLK (unknown_clk)
  );

  DFFHQNx1_ASAP7_75t_R u_unknown_flop (
    .CLK (unknown_clk),
    .D   (1'b0),
    .QN  (unknown_qn)
  );

  // Same register written as RTL, for comparison only
  always @(posedge unknown_clk) begin
    behavioural_q <= 1'b0;
  end

  // =========================================================================
  // Known state, unknown edge
  // =========================================================================

  logic direct_clk = 1'b0;
  logic direct_d   = 1'b0;
  logic direct_qn;

  DFFHQNx1_ASAP7_75t_R u_direct_flop (
    .CLK (direct_clk),
    .D   (direct_d),
    .QN  (direct_qn)
  );

  // =========================================================================
  // Stimulus and verdict
  // =========================================================================

  int failures = 0;

  task automatic report(input bit passed, input string name, input string detail);
    $display("%s  %-15s %s", passed ? "PASS" : "FAIL", name, detail);
    if (!passed) failures++;
  endtask

  logic unknown_clk_high;
  logic direct_loaded;

  initial begin
    repeat (4) begin
      #1 clk = 1'b1;
      #0.5 unknown_clk_high = unknown_clk;
      #0.5 clk = 1'b0;
    end
    #0.5;

    report(open_qn === 1'b1, "open_gate", $sformatf("QN %b after four edges with D low", open_qn));
    report(unknown_clk_high === 1'bx, "unknown_gate", $sformatf("GCLK %b while CLK is high", unknown_clk_high));
    report(unknown_qn === 1'bx, "missed_reset", $sformatf("QN %b after four edges with D low", unknown_qn));

    // Load a known 0, then take a 0 to X to 0 clock with D high
    #1 direct_clk = 1'b1;
    #1 direct_clk = 1'b0;
    direct_loaded = direct_qn;
    direct_d = 1'b1;
    #1 direct_clk = 1'bx;
    #1 direct_clk = 1'b0;
    #1;
    report(direct_loaded === 1'b1 && direct_qn === 1'bx, "unknown_edge",
           $sformatf("QN %b after a known edge, %b after a 0-X-0 clock with D changed",
                     direct_loaded, direct_qn));

    $display("NOTE  %-15s RTL register behind the same gate holds %b", "rtl_register", behavioural_q);

    if (failures == 0) begin
      $display("CELL-MODEL PASS");
      $finish;
    end
    $display("CELL-MODEL FAIL");
    $fatal(1, "%0d cell model checks failed", failures);
  end

endmodule
