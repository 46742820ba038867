# ---------------------------------------------------------------------------
# checks.mk : project checks outside the sign-off command
# ---------------------------------------------------------------------------

FOUR_STATE_DIR   ?= build/four_state
FOUR_STATE_FAULT ?= tests/faults/four_state_no_credit_reset.patch

# ---------------------------------------------------------------------------
# Four-state reset simulation
# ---------------------------------------------------------------------------

.PHONY: four_state four_state_fault
four_state:
	scripts/four_state.sh rtl $(FOUR_STATE_DIR)

# The bench must fail on a copy of the RTL with the deliberate bug, and on
# its own verdict rather than on a compile or run error.
FOUR_STATE_FAULT_DIR = $(FOUR_STATE_DIR)/fault

four_state_fault:
	rm -rf $(FOUR_STATE_FAULT_DIR)
	mkdir -p $(FOUR_STATE_FAULT_DIR)
	cp -r rtl $(FOUR_STATE_FAULT_DIR)/rtl
	patch -p1 -d $(FOUR_STATE_FAULT_DIR) <$(FOUR_STATE_FAULT)
	-scripts/four_state.sh $(FOUR_STATE_FAULT_DIR)/rtl $(FOUR_STATE_FAULT_DIR) >$(FOUR_STATE_FAULT_DIR)/bench.log 2>&1
	cat $(FOUR_STATE_FAULT_DIR)/bench.log
	grep '^FAIL  rpt_credit' $(FOUR_STATE_FAULT_DIR)/bench.log
	grep -x 'FOUR-STATE FAIL' $(FOUR_STATE_FAULT_DIR)/bench.log
	! grep -qx 'FOUR-STATE PASS' $(FOUR_STATE_FAULT_DIR)/bench.log

# ---------------------------------------------------------------------------
# Static drop shared between the levels
# ---------------------------------------------------------------------------

IR_SPLIT_LANE ?= build/signoff/sdm_lane/report.json
IR_SPLIT_TOP  ?= build/signoff/sdm_top/report.json

.PHONY: ir_split ir_split_fault
ir_split:
	tclsh scripts/ir_split.tcl $(IR_SPLIT_LANE) $(IR_SPLIT_TOP)

# A top figure over its share must fail the split on its own verdict
ir_split_fault:
	-tclsh scripts/ir_split.tcl $(IR_SPLIT_LANE) tests/cases/ir_split_over.json \
	  >build/ir_split_fault.log 2>&1
	cat build/ir_split_fault.log
	grep '^FAIL  ir_split.top ' build/ir_split_fault.log
	grep -x 'IR_SPLIT FAIL' build/ir_split_fault.log
