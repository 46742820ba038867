# ---------------------------------------------------------------------------
# ci.mk : make test, the continuous-integration run
# ---------------------------------------------------------------------------

CI_DIR   ?= build/ci
CI_CORES ?= 4
SIGNOFF  ?= signoff
OPENROAD ?= openroad

# Checks of the sources and the bench, at both levels. Coverage joined at
# RTL freeze.
CI_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

# Databases that the flow leaves
CI_LANE_START  ?= $(LANE_RESULTS)/2_floorplan.odb
CI_LANE_PLACED ?= $(LANE_RESULTS)/3_place.odb
CI_TOP_SYNTH   ?= $(TOP_RESULTS)/1_2_yosys.v
CI_TOP_START   ?= $(TOP_RESULTS)/2_floorplan.odb

CI_STEPS ?= function_top function_lane eco_function eco_frozen_tests four_state lane_place \
            early_lane top_floorplan early_top floorplan floorplan_fault lane_release

# ---------------------------------------------------------------------------
# Test
# ---------------------------------------------------------------------------

# Every step runs, even after one has failed, so that one run shows all
# that is broken. The summary line then fails the target.
.PHONY: test
test:
	@mkdir -p $(CI_DIR)/logs
	@rm -f $(CI_DIR)/summary.txt
	@start=$$(date +%s); \
	for step in $(CI_STEPS); do \
	  begin=$$(date +%s); \
	  printf '%-16s ...\n' "$$step"; \
	  if $(MAKE) --no-print-directory ci_$$step >$(CI_DIR)/logs/$$step.log 2>&1; then \
	    verdict=PASS; \
	  else \
	    verdict=FAIL; \
	    tail -n 25 $(CI_DIR)/logs/$$step.log | sed 's/^/    /'; \
	  fi; \
	  seconds=$$(( $$(date +%s) - begin )); \
	  printf '%-5s %-16s %5d s  %s\n' $$verdict $$step $$seconds $(CI_DIR)/logs/$$step.log \
	    | tee -a $(CI_DIR)/summary.txt; \
	done; \
	passed=$$(grep -c '^PASS' $(CI_DIR)/summary.txt || true); \
	failed=$$(grep -c '^FAIL' $(CI_DIR)/summary.txt || true); \
	echo "make test took $$(( $$(date +%s) - start )) s"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ---------------------------------------------------------------------------
# Sources: lock, design and bench
# ---------------------------------------------------------------------------

.PHONY: ci_function_top ci_function_lane
ci_function_top:
	$(SIGNOFF) run signoff/sdm_top.toml --only $(CI_FUNCTION_CHECKS) -j $(CI_CORES) \
	  --out $(CI_DIR)/sdm_top.function

ci_function_lane:
	$(SIGNOFF) run signoff/sdm_lane.toml --only $(CI_FUNCTION_CHECKS) -j $(CI_CORES) \
	  --out $(CI_DIR)/sdm_lane.function

# The late change's sources at both levels, side by side to save time, each
# level's lines kept together in the log. Its new runs must fail on the
# frozen RTL.
CI_ECO = ECO_OUT=$(CI_DIR) ECO_CORES=$(CI_CORES)

.PHONY: ci_eco_function ci_eco_frozen_tests
ci_eco_function:
	$(MAKE) --no-print-directory eco_src
	$(MAKE) --no-print-directory -j2 -Otarget eco_function_lane eco_function_top \
	  $(CI_ECO) ECO_CHECKS=$(CI_FUNCTION_CHECKS)

ci_eco_frozen_tests:
	$(MAKE) --no-print-directory eco_frozen_tests $(CI_ECO)

# ---------------------------------------------------------------------------
# Flow through placement
# ---------------------------------------------------------------------------

.PHONY: ci_lane_place ci_top_floorplan
ci_lane_place:
	@rm -f $(CI_DIR)/lane_placed
	$(MAKE) lane_place NUM_CORES=$(CI_CORES)
	@touch $(CI_DIR)/lane_placed

# The top is built on the lane that the step before placed. Where that
# failed, this step stops at once instead of placing the lane again.
ci_top_floorplan:
	@test -f $(CI_DIR)/lane_placed || { echo "the lane was not placed in this run"; exit 1; }
	$(MAKE) lane_abstract NUM_CORES=$(CI_CORES)
	$(MAKE) top_floorplan NUM_CORES=$(CI_CORES) LANE_VIEWS=$(LANE_BUILD)/views_placed

# ---------------------------------------------------------------------------
# Constraints before routing
# ---------------------------------------------------------------------------

.PHONY: ci_early_lane ci_early_top
ci_early_lane:
	$(SIGNOFF) run signoff/sdm_lane.toml --early $(CI_LANE_PLACED) -j $(CI_CORES) \
	  --out $(CI_DIR)/sdm_lane.early

# The lane views carry slow and fast corners only, and the early run also
# times the typical one, so the lane is judged by its RTL ports here.
ci_early_top:
	$(SIGNOFF) run signoff/sdm_top.toml --early $(CI_TOP_SYNTH) -j $(CI_CORES) \
	  -D lane_build=$(CI_DIR)/lane_rtl_ports --out $(CI_DIR)/sdm_top.early

# ---------------------------------------------------------------------------
# Floorplan and scan targets
# ---------------------------------------------------------------------------

CI_FLOORPLAN_ENV = FLOORPLAN_LANE_START_DB=$(CI_LANE_START) FLOORPLAN_TOP_DB=$(CI_TOP_START)

.PHONY: ci_floorplan ci_floorplan_fault
ci_floorplan:
	$(CI_FLOORPLAN_ENV) FLOORPLAN_LANE_DB=$(CI_LANE_PLACED) \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(CI_CORES) scripts/check_floorplan.tcl

# A copy of the placed lane with one pin moved off the spine edge must fail
# lane.pin_side, which the clean copy passes. Both runs ignore the pending
# list, so the verdicts are the script's own.
CI_FAULT_DIR = $(CI_DIR)/fault
CI_FAULT_RUN = $(CI_FLOORPLAN_ENV) FLOORPLAN_PENDING=/dev/null \
               $(OPENROAD) -exit -no_init -no_splash scripts/check_floorplan.tcl

ci_floorplan_fault:
	@mkdir -p $(CI_FAULT_DIR)
	FAULT_IN=$(CI_LANE_PLACED) FAULT_OUT=$(CI_FAULT_DIR)/moved_pin.odb \
	  $(OPENROAD) -exit -no_init -no_splash tests/faults/move_pin.tcl
	-FLOORPLAN_LANE_DB=$(CI_LANE_PLACED) $(CI_FAULT_RUN) >$(CI_FAULT_DIR)/clean.log 2>&1
	-FLOORPLAN_LANE_DB=$(CI_FAULT_DIR)/moved_pin.odb $(CI_FAULT_RUN) >$(CI_FAULT_DIR)/moved_pin.log 2>&1
	grep '^PASS  lane.pin_side' $(CI_FAULT_DIR)/clean.log
	grep '^FAIL  lane.pin_side' $(CI_FAULT_DIR)/moved_pin.log
	grep '^CHECK_FLOORPLAN FAIL' $(CI_FAULT_DIR)/moved_pin.log

# ---------------------------------------------------------------------------
# Four-state reset run and its planted fault
# ---------------------------------------------------------------------------

.PHONY: ci_four_state
ci_four_state:
	$(MAKE) --no-print-directory four_state
	$(MAKE) --no-print-directory four_state_fault

# ---------------------------------------------------------------------------
# The lane's release script
# ---------------------------------------------------------------------------

# Pack and restore of stand-in files, and four bad inputs that must stop it
# (tests/lane_release/run.sh)
.PHONY: ci_lane_release
ci_lane_release:
	tests/lane_release/run.sh $(CI_DIR)/lane_release
