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
# Four-state reset simulation of the final netlists
# ---------------------------------------------------------------------------

FOUR_STATE_NETLIST_DIR  ?= build/four_state_netlist
FOUR_STATE_NETLIST_TOP  ?= $(TOP_RESULTS)/6_final.v
FOUR_STATE_NETLIST_LANE ?= $(LANE_RESULTS)/6_final.v
FOUR_STATE_NETLIST_RUN   = scripts/four_state_netlist.sh $(FOUR_STATE_NETLIST_TOP) $(FOUR_STATE_NETLIST_LANE)

.PHONY: four_state_netlist four_state_netlist_fault
four_state_netlist:
	$(FOUR_STATE_NETLIST_RUN) $(FOUR_STATE_NETLIST_DIR)

# Each fault copy of a final netlist loses the reset term of some clock
# gate enables, and the bench must fail on a check that the real netlists
# pass, after the cell model check has passed. The report buffer's copy is
# run in the held pass only, since its missed reset shows in the LLRs after
# a table flip, which the plain pass leaves unknown on the real netlists.
FOUR_STATE_NETLIST_FAULTS := pilot_gates estimator_gate report_gate
FAULT_CHECK_pilot_gates    = frame_registers
FAULT_CHECK_estimator_gate = registers
FAULT_CHECK_report_gate    = report_llr

four_state_netlist_fault: $(addprefix four_state_netlist_fault_,$(FOUR_STATE_NETLIST_FAULTS))

$(addprefix four_state_netlist_fault_,$(FOUR_STATE_NETLIST_FAULTS)): four_state_netlist_fault_%:
	rm -rf $(FOUR_STATE_NETLIST_DIR)/$*
	mkdir -p $(FOUR_STATE_NETLIST_DIR)/$*
	-$(FOUR_STATE_NETLIST_RUN) $(FOUR_STATE_NETLIST_DIR)/$* $* >$(FOUR_STATE_NETLIST_DIR)/$*/bench.log 2>&1
	cat $(FOUR_STATE_NETLIST_DIR)/$*/bench.log
	grep '^four_state_fault: .* gates without their reset term' $(FOUR_STATE_NETLIST_DIR)/$*/bench.log
	grep -x 'CELL-MODEL PASS' $(FOUR_STATE_NETLIST_DIR)/$*/bench.log
	grep '^FAIL  $(FAULT_CHECK_$*) ' $(FOUR_STATE_NETLIST_DIR)/$*/bench.log
	grep -x 'FOUR-STATE FAIL' $(FOUR_STATE_NETLIST_DIR)/$*/bench.log
	! grep -qx 'FOUR-STATE PASS' $(FOUR_STATE_NETLIST_DIR)/$*/bench.log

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

.PHONY: flat_timing $(addprefix flat_timing_,$(FLAT_MODES)) flat_timing_broken flat_timing_verdict

# Each mode has an sta session of its own, and make -j2 runs the two side
# by side. A library left out of its scene or an SDC line that matches
# nothing fails the mode.
# Flat timing closes only where no path fails: each row of the summaries'
# first table (mode, corner, check) must count 0 failing endpoints, and
# the tables must hold their six rows. Until this verdict the target
# passed whenever both sessions ran, and a miss was read off the summary
# by hand.
FLAT_VERDICT = awk '$$1 ~ /^(func|shift)$$/ && $$2 ~ /^(SS|FF)$$/ && $$3 ~ /^(setup|hold)$$/ \
  { rows++; if ($$5 != "0") { print "flat timing misses: " $$0; bad++ } } \
  END { if (rows != 6) { print "flat timing: " rows + 0 " summary rows, 6 expected"; exit 1 } \
  if (bad) exit 1; print "flat timing closes: 6 rows, 0 failing endpoints" }'

flat_timing: $(addprefix flat_timing_,$(FLAT_MODES))
	cat $(foreach mode,$(FLAT_MODES),$(FLAT_DIR)/summary_$(mode).txt) > $(FLAT_DIR)/summary.txt
	cat $(FLAT_DIR)/summary.txt
	$(FLAT_VERDICT) $(FLAT_DIR)/summary.txt

$(addprefix flat_timing_,$(FLAT_MODES)): flat_timing_%:
	mkdir -p $(FLAT_DIR)
	FLAT_MODE=$* $(FLAT_INPUTS) $(FLAT_STA) > $(FLAT_DIR)/$*.log 2>&1 || { tail -n 5 $(FLAT_DIR)/$*.log; exit 1; }
	! grep '^Error\|Warning 1555\|Warning .*\.sdc line' $(FLAT_DIR)/$*.log
	test -s $(FLAT_DIR)/summary_$*.txt

# The verdict alone on a summary named by FLAT_SUMMARY
flat_timing_verdict:
	$(FLAT_VERDICT) $(FLAT_SUMMARY)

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

cell_breakdown: ; for db in $(LANE_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.odb; do CELL_BREAKDOWN_DB=$$db $(OPENROAD) -exit -no_init -no_splash -threads 1 scripts/cell_breakdown.tcl || exit 1; done
