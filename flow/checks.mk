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
# Four-state reset simulation of the synthesised netlists
# ---------------------------------------------------------------------------

FOUR_STATE_NETLIST_DIR   ?= build/four_state_netlist
FOUR_STATE_NETLIST_FAULT ?= tests/faults/four_state_no_forced_gate.patch

.PHONY: four_state_netlist four_state_netlist_fault
four_state_netlist:
	scripts/four_state_netlist.sh $(TOP_RESULTS)/1_2_yosys.v $(LANE_RESULTS)/1_2_yosys.v \
	  $(FOUR_STATE_NETLIST_DIR)

# Both levels are synthesised again from a patched copy of the RTL, with the
# lane views of the real design as the top's black box. The bench must fail
# on its own verdict, after the cell model check has passed.
NETLIST_FAULT_DIR  = $(CURDIR)/$(FOUR_STATE_NETLIST_DIR)/fault
NETLIST_FAULT_LANE = $(NETLIST_FAULT_DIR)/lane/results/asap7/sdm_lane/base/1_2_yosys.v
NETLIST_FAULT_TOP  = $(NETLIST_FAULT_DIR)/top/results/asap7/sdm_top/base/1_2_yosys.v

four_state_netlist_fault:
	rm -rf $(NETLIST_FAULT_DIR)
	mkdir -p $(NETLIST_FAULT_DIR)
	cp -r rtl $(NETLIST_FAULT_DIR)/rtl
	patch -p1 -d $(NETLIST_FAULT_DIR) <$(FOUR_STATE_NETLIST_FAULT)

	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(LANE_CONFIG) \
	  WORK_HOME=$(NETLIST_FAULT_DIR)/lane NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	  LANE_VERILOG='$(addprefix $(NETLIST_FAULT_DIR)/,$(LANE_SOURCES))' \
	  do-yosys-canonicalize do-yosys
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) \
	  WORK_HOME=$(NETLIST_FAULT_DIR)/top NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	  LANE_VIEWS=$(LANE_VIEWS) VERILOG_FILES='$(addprefix $(NETLIST_FAULT_DIR)/,$(TOP_SOURCES))' \
	  do-yosys-canonicalize do-yosys

	-scripts/four_state_netlist.sh $(NETLIST_FAULT_TOP) $(NETLIST_FAULT_LANE) $(NETLIST_FAULT_DIR) \
	  >$(NETLIST_FAULT_DIR)/bench.log 2>&1
	cat $(NETLIST_FAULT_DIR)/bench.log
	grep -x 'CELL-MODEL PASS' $(NETLIST_FAULT_DIR)/bench.log
	grep '^FAIL  registers ' $(NETLIST_FAULT_DIR)/bench.log
	grep -x 'FOUR-STATE FAIL' $(NETLIST_FAULT_DIR)/bench.log
	! grep -qx 'FOUR-STATE PASS' $(NETLIST_FAULT_DIR)/bench.log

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

# ---------------------------------------------------------------------------
# Flat timing of both levels
# ---------------------------------------------------------------------------

FLAT_TOP_NETLIST  ?= $(TOP_RESULTS)/6_final.v
FLAT_TOP_SPEF     ?= $(TOP_RESULTS)/6_final.spef
FLAT_LANE_NETLIST ?= $(LANE_RESULTS)/6_final.v
FLAT_LANE_SPEF    ?= $(LANE_RESULTS)/6_final.spef
FLAT_DIR          ?= $(TOP_BUILD)/flat_timing
FLAT_THREADS      ?= 2
FLAT_MODES        := func shift

FLAT_INPUTS = FLAT_OUT_DIR=$(FLAT_DIR) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
  FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) FLAT_LANE_SPEF=$(FLAT_LANE_SPEF)
FLAT_STA = sta -no_init -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl

.PHONY: flat_timing $(addprefix flat_timing_,$(FLAT_MODES)) flat_timing_broken

# Each mode has an sta session of its own, and make -j2 runs the two side
# by side. A library left out of its scene or an SDC line that matches
# nothing fails the mode.
flat_timing: $(addprefix flat_timing_,$(FLAT_MODES))
	cat $(foreach mode,$(FLAT_MODES),$(FLAT_DIR)/summary_$(mode).txt) > $(FLAT_DIR)/summary.txt
	cat $(FLAT_DIR)/summary.txt

$(addprefix flat_timing_,$(FLAT_MODES)): flat_timing_%:
	mkdir -p $(FLAT_DIR)
	FLAT_MODE=$* $(FLAT_INPUTS) $(FLAT_STA) > $(FLAT_DIR)/$*.log 2>&1 || { tail -n 5 $(FLAT_DIR)/$*.log; exit 1; }
	! grep '^Error\|Warning 1555\|Warning .*\.sdc line' $(FLAT_DIR)/$*.log
	test -s $(FLAT_DIR)/summary_$*.txt

# The lane SPEF loses its first net in a copy, and the run must then stop
# at the annotation check rather than time that net as a bare pin load.
FLAT_BROKEN_DIR = $(FLAT_DIR)/broken

flat_timing_broken:
	mkdir -p $(FLAT_BROKEN_DIR)
	awk '/^\*D_NET/ && !done { skip = 1 } skip && /^\*END/ { skip = 0; done = 1; next } !skip' \
	  $(FLAT_LANE_SPEF) > $(FLAT_BROKEN_DIR)/sdm_lane_broken.spef
	! FLAT_MODE=func $(FLAT_INPUTS) FLAT_OUT_DIR=$(FLAT_BROKEN_DIR) \
	  FLAT_LANE_SPEF=$(FLAT_BROKEN_DIR)/sdm_lane_broken.spef $(FLAT_STA) > $(FLAT_BROKEN_DIR)/func.log 2>&1
	grep 'flat_timing (func): parasitics: .* loaded nets unannotated' $(FLAT_BROKEN_DIR)/func.log

# ---------------------------------------------------------------------------
# Scan shift through the top's chains and the lanes
# ---------------------------------------------------------------------------

SCAN_TOP_NETLIST  ?= $(TOP_RESULTS)/6_final.v
SCAN_TOP_CHAINS   ?= $(TOP_BUILD)/reports/asap7/sdm_top/base/scan_chains.txt
SCAN_LANE_NETLIST ?= $(LANE_RESULTS)/6_final.v
SCAN_LANE_CHAINS  ?= $(LANE_RESULTS)/3_3_scan_chains.txt
SCAN_TOP_DIR      ?= $(TOP_BUILD)/scan_flush

.PHONY: scan_flush_top scan_flush_top_broken

scan_flush_top:
	SCAN_FLUSH_JOBS=$(NUM_CORES) tests/scan/scan_flush_top.sh $(SCAN_TOP_NETLIST) $(SCAN_TOP_CHAINS) \
	  $(SCAN_LANE_NETLIST) $(SCAN_LANE_CHAINS) $(SCAN_TOP_DIR)

# The lane's first SI link is tied low in a copy of its netlist. All eight
# lanes then break, so the four core chains must fail in the bench and the
# ring chain, which holds no lane, must still pass.
SCAN_TOP_BROKEN_DIR = $(SCAN_TOP_DIR)/broken

scan_flush_top_broken:
	mkdir -p $(SCAN_TOP_BROKEN_DIR)
	sed "0,/\.SI([^)]*)/s//.SI(1'b0)/" $(SCAN_LANE_NETLIST) > $(SCAN_TOP_BROKEN_DIR)/sdm_lane_broken.v
	! SCAN_FLUSH_JOBS=$(NUM_CORES) tests/scan/scan_flush_top.sh $(SCAN_TOP_NETLIST) $(SCAN_TOP_CHAINS) \
	  $(SCAN_TOP_BROKEN_DIR)/sdm_lane_broken.v $(SCAN_LANE_CHAINS) $(SCAN_TOP_BROKEN_DIR)
	grep -q "BENCH FAIL" $(SCAN_TOP_BROKEN_DIR)/run.log
	test $$(grep -c '^chain [0-3]: .*, [1-9][0-9]* wrong$$' $(SCAN_TOP_BROKEN_DIR)/run.log) -eq 4
	grep -q '^chain 4: .*, 0 wrong$$' $(SCAN_TOP_BROKEN_DIR)/run.log
