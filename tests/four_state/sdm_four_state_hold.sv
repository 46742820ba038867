// ---------------------------------------------------------------------------
// sdm_four_state_hold.sv : estimator group bits held for netlist runs
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module sdm_four_state_hold;

  // The top bits of the estimator's group_count and group_error are cleared
  // by the first word of each group, and have no reset. Synthesis can map
  // that clear to a term such as ~Q & Q, which Icarus leaves unknown while Q
  // is unknown, so every inverse variance stays unknown. Which of the four
  // bits is mapped so depends on the synthesis run. With +hold_group_count
  // the outputs of all four flip-flops (HOLD_CELL0 to HOLD_CELL3, given by
  // the netlist script) are held at 0 from the start of frame 1 until the
  // first group has been loaded, and then released.
  localparam int HOLD_CYCLES = 32;

  int hold_first = -1;
  int hold_last  = -1;

  initial begin
    if ($test$plusargs("hold_group_count")) begin
      wait (sdm_four_state_tb.frame1_first > 0);
      wait (sdm_four_state_tb.core_cycle >= sdm_four_state_tb.frame1_first);
      force sdm_four_state_tb.dut.`HOLD_CELL0 .QN = 1'b1;
      force sdm_four_state_tb.dut.`HOLD_CELL1 .QN = 1'b1;
      force sdm_four_state_tb.dut.`HOLD_CELL2 .QN = 1'b1;
      force sdm_four_state_tb.dut.`HOLD_CELL3 .QN = 1'b1;
      hold_first = sdm_four_state_tb.core_cycle;

      wait (sdm_four_state_tb.core_cycle >= sdm_four_state_tb.frame1_first + HOLD_CYCLES);
      release sdm_four_state_tb.dut.`HOLD_CELL0 .QN;
      release sdm_four_state_tb.dut.`HOLD_CELL1 .QN;
      release sdm_four_state_tb.dut.`HOLD_CELL2 .QN;
      release sdm_four_state_tb.dut.`HOLD_CELL3 .QN;
      hold_last = sdm_four_state_tb.core_cycle;

      @(negedge sdm_four_state_tb.clk);
      $display("NOTE  %-15s group_count[20:19] and group_error[24:23] held at 0 in cycles %0d to %0d, then QN %b%b%b%b",
               "hold", hold_first, hold_last,
               sdm_four_state_tb.dut.`HOLD_CELL0 .QN, sdm_four_state_tb.dut.`HOLD_CELL1 .QN,
               sdm_four_state_tb.dut.`HOLD_CELL2 .QN, sdm_four_state_tb.dut.`HOLD_CELL3 .QN);
    end
  end

endmodule
