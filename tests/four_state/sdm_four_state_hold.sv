// ---------------------------------------------------------------------------
// sdm_four_state_hold.sv : estimator count bit held for netlist runs
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module sdm_four_state_hold;

  // Bit 19 of the estimator's group_count is loaded as ~Q & Q, which Icarus
  // leaves unknown while Q is unknown, so every inverse variance stays
  // unknown. With +hold_group_count the flip-flop's output (HOLD_CELL, given
  // by the netlist script) is held at 0 from the start of frame 1 until the
  // first group has been loaded, and then released. The bit has no reset.
  localparam int HOLD_CYCLES = 32;

  int hold_first = -1;
  int hold_last  = -1;

  initial begin
    if ($test$plusargs("hold_group_count")) begin
      wait (sdm_four_state_tb.frame1_first > 0);
      wait (sdm_four_state_tb.core_cycle >= sdm_four_state_tb.frame1_first);
      force sdm_four_state_tb.dut.`HOLD_CELL .QN = 1'b1;
      hold_first = sdm_four_state_tb.core_cycle;

      wait (sdm_four_state_tb.core_cycle >= sdm_four_state_tb.frame1_first + HOLD_CYCLES);
      release sdm_four_state_tb.dut.`HOLD_CELL .QN;
      hold_last = sdm_four_state_tb.core_cycle;

      @(negedge sdm_four_state_tb.clk);
      $display("NOTE  %-15s u_estimator/group_count[19] held at 0 in cycles %0d to %0d, then QN %b",
               "hold", hold_first, hold_last, sdm_four_state_tb.dut.`HOLD_CELL .QN);
    end
  end

endmodule
