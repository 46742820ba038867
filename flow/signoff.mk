# ---------------------------------------------------------------------------
# signoff.mk : make signoff, every level from RTL to GDS and judged
# ---------------------------------------------------------------------------

SIGNOFF_DIR   ?= build/signoff
# Threads for the whole target: 14 of this machine's 15 cores. Steps joined
# by '+' run side by side and share them equally, unless a step names its
# own count (STEP:THREADS), so every step's thread count is fixed and its
# run repeats.
SIGNOFF_CORES ?= 14
SIGNOFF       ?= signoff
# Extra options of every sign-off run (--record writes each level's figures
# to runs/signoff.csv)
SIGNOFF_FLAGS ?=
OPENROAD      ?= openroad

# Builds first, then the sign-off command on each level, then the project's
# own scripts. Each step runs even after one has failed. Steps joined by '+'
# run side by side: the lane's sign-off, the changed lane and the top all
# start from the lane (the top's rounds route longest, so it gets most
# threads), and the top's late change needs both builds, beside the
# changed lane's and the top's sign-off. The top's ECO run
# reads the changed lane's run, so the lane's ECO run ends before it starts.
# The scripts need the final builds, and ir_split reads both sign-off runs.
# A script and its broken copy write to separate folders, but they run in
# separate groups all the same.
SIGNOFF_STEPS ?= build_lane signoff_lane:3+build_lane_eco:4+build_top:7 \
                 build_top_eco:4+signoff_lane_eco:4+signoff_top:6 \
                 signoff_top_eco:8+flat_timing:2+flat_timing_eco:2+four_state_netlist:1+four_state_netlist_fault:1 \
                 four_state:1+scan_flush_lane:4+scan_flush_top:6+floorplan:1+ir_split:1 \
                 four_state_fault:1+scan_flush_lane_broken:4+scan_flush_top_broken:6+ir_split_fault:1

# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------

# The design is signed off only when every level ends in SIGNOFF PASS and
# every script passes. An open verdict, with its misses on the pending
# list, still fails this target.
.PHONY: signoff
signoff:
	@mkdir -p $(SIGNOFF_DIR)/logs
	@rm -f $(SIGNOFF_DIR)/summary.txt
	@start=$$(date +%s); \
	for group in $(SIGNOFF_STEPS); do \
	  parts=$$(echo $$group | tr '+' ' '); \
	  steps=$$(for part in $$parts; do echo $${part%%:*}; done); \
	  share=$$(( $(SIGNOFF_CORES) / $$(echo $$parts | wc -w) )); \
	  for part in $$parts; do \
	    step=$${part%%:*}; cores=$$share; \
	    case $$part in *:*) cores=$${part##*:};; esac; \
	    printf '%-24s ... %d threads\n' "$$step" $$cores; \
	    rm -f $(SIGNOFF_DIR)/logs/$$step.verdict; \
	    ( begin=$$(date +%s); \
	      if $(MAKE) --no-print-directory so_$$step SIGNOFF_CORES=$$cores \
	           >$(SIGNOFF_DIR)/logs/$$step.log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	      printf '%-5s %-24s %6d s  %s\n' $$verdict $$step $$(( $$(date +%s) - begin )) \
	        $(SIGNOFF_DIR)/logs/$$step.log >$(SIGNOFF_DIR)/logs/$$step.verdict ) & \
	  done; \
	  wait; \
	  for step in $$steps; do \
	    test -s $(SIGNOFF_DIR)/logs/$$step.verdict || \
	      printf 'FAIL  %-24s no verdict written\n' $$step >$(SIGNOFF_DIR)/logs/$$step.verdict; \
	    if ! grep -q '^PASS' $(SIGNOFF_DIR)/logs/$$step.verdict; then \
	      tail -n 25 $(SIGNOFF_DIR)/logs/$$step.log | sed 's/^/    /'; \
	    fi; \
	    tee -a $(SIGNOFF_DIR)/summary.txt <$(SIGNOFF_DIR)/logs/$$step.verdict; \
	  done; \
	done; \
	failed=$$(grep -vc '^PASS' $(SIGNOFF_DIR)/summary.txt || true); \
	echo "make signoff took $$(( $$(date +%s) - start )) s, $$failed steps failed"; \
	test $$failed -eq 0

# ---------------------------------------------------------------------------
# Builds
# ---------------------------------------------------------------------------

.PHONY: so_build_lane so_build_lane_eco so_build_top so_build_top_eco
so_build_lane:
	$(MAKE) --no-print-directory lane_final lane_views NUM_CORES=$(SIGNOFF_CORES)

so_build_lane_eco:
	$(MAKE) --no-print-directory lane_eco lane_eco_views NUM_CORES=$(SIGNOFF_CORES)

so_build_top:
	$(MAKE) --no-print-directory top_final top_handoff NUM_CORES=$(SIGNOFF_CORES)

so_build_top_eco:
	$(MAKE) --no-print-directory top_eco top_eco_handoff NUM_CORES=$(SIGNOFF_CORES)

# ---------------------------------------------------------------------------
# Sign-off command
# ---------------------------------------------------------------------------

# The verdict line decides, so an open run with every miss listed fails here
# as well.
SIGNOFF_VERDICT = tail -n 1 $(1) | grep '^SIGNOFF PASS '

.PHONY: so_signoff_lane so_signoff_lane_eco so_signoff_top so_signoff_top_eco
so_signoff_lane:
	@mkdir -p $(SIGNOFF_DIR)
	$(SIGNOFF) run signoff/sdm_lane.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/sdm_lane \
	  | tee $(SIGNOFF_DIR)/sdm_lane.log
	$(call SIGNOFF_VERDICT,$(SIGNOFF_DIR)/sdm_lane.log)

so_signoff_top:
	@mkdir -p $(SIGNOFF_DIR)
	$(SIGNOFF) run signoff/sdm_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/sdm_top \
	  | tee $(SIGNOFF_DIR)/sdm_top.log
	$(call SIGNOFF_VERDICT,$(SIGNOFF_DIR)/sdm_top.log)

# The ECO levels read the patched sources, and the top reads the changed
# lane's run from $(SIGNOFF_DIR)/sdm_lane_eco.
so_signoff_lane_eco:
	@mkdir -p $(SIGNOFF_DIR)
	$(MAKE) --no-print-directory eco_src
	$(SIGNOFF) run signoff/sdm_lane_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) -D eco_src=$(ECO_SRC) \
	  --out $(SIGNOFF_DIR)/sdm_lane_eco | tee $(SIGNOFF_DIR)/sdm_lane_eco.log
	$(call SIGNOFF_VERDICT,$(SIGNOFF_DIR)/sdm_lane_eco.log)

so_signoff_top_eco:
	@mkdir -p $(SIGNOFF_DIR)
	$(MAKE) --no-print-directory eco_src
	$(SIGNOFF) run signoff/sdm_top_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) -D eco_src=$(ECO_SRC) \
	  --out $(SIGNOFF_DIR)/sdm_top_eco | tee $(SIGNOFF_DIR)/sdm_top_eco.log
	$(call SIGNOFF_VERDICT,$(SIGNOFF_DIR)/sdm_top_eco.log)

# ---------------------------------------------------------------------------
# Own scripts
# ---------------------------------------------------------------------------

.PHONY: so_four_state so_four_state_fault so_four_state_netlist so_four_state_netlist_fault \
  so_scan_flush_lane so_scan_flush_lane_broken \
  so_scan_flush_top so_scan_flush_top_broken so_flat_timing so_flat_timing_eco so_floorplan \
  so_ir_split so_ir_split_fault
so_four_state so_four_state_fault so_four_state_netlist so_four_state_netlist_fault \
so_scan_flush_lane so_scan_flush_lane_broken \
so_scan_flush_top so_scan_flush_top_broken so_flat_timing so_flat_timing_eco so_ir_split so_ir_split_fault:
	$(MAKE) --no-print-directory $(patsubst so_%,%,$@) NUM_CORES=$(SIGNOFF_CORES)

# Floorplan and scan targets on the lane's final database. The top is read
# at its floorplan, as in CI, because the chain trace follows flip-flops
# only and the top's chains pass through the lanes.
so_floorplan:
	FLOORPLAN_LANE_DB=$(LANE_RESULTS)/6_final.odb \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(SIGNOFF_CORES) scripts/check_floorplan.tcl
