# ---------------------------------------------------------------------------
# eco.mk : late change sources, bench and function checks
# ---------------------------------------------------------------------------

ECO_DIR          ?= build/eco
ECO_SRC          ?= $(ECO_DIR)/src
ECO_FROZEN       ?= $(ECO_DIR)/frozen
ECO_OUT          ?= $(ECO_DIR)
ECO_RTL_PATCH    := eco/late_change.patch
ECO_BENCH_PATCH  := eco/late_change_bench.patch
ECO_CORES        ?= 3
SIGNOFF          ?= signoff

# Runs of the bench that are new with the late change
ECO_NEW_TESTS := pilots saturate

# Frozen files that the copies are made from
ECO_FROZEN_FILES = $(shell find rtl model tb -type f) design.json designs/sdm_lane.json

# A copy of the sources with the bench patch applied. The design files of
# the copy name their sources inside it, relative to the repository root.
define ECO_COPY
	rm -rf $(1)
	mkdir -p $(1)/designs
	cp -r rtl model tb design.json $(1)/
	cp designs/sdm_lane.json $(1)/designs/
	patch -p1 -s -d $(1) <$(ECO_BENCH_PATCH)
	sed -i 's#"\(rtl\|model\|tb\)/#"$(1)/\1/#g' $(1)/design.json $(1)/designs/sdm_lane.json
endef

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

.PHONY: eco_src eco_frozen_src
eco_src:        $(ECO_SRC)/PATCHED
eco_frozen_src: $(ECO_FROZEN)/PATCHED

# RTL, model and bench of the late change
$(ECO_SRC)/PATCHED: $(ECO_RTL_PATCH) $(ECO_BENCH_PATCH) $(ECO_FROZEN_FILES)
	$(call ECO_COPY,$(ECO_SRC))
	patch -p1 -s -d $(ECO_SRC) <$(ECO_RTL_PATCH)
	touch $@

# The frozen RTL under the new bench, which runs only the new tests
$(ECO_FROZEN)/PATCHED: $(ECO_BENCH_PATCH) $(ECO_FROZEN_FILES)
	$(call ECO_COPY,$(ECO_FROZEN))
	for design in $(ECO_FROZEN)/design.json $(ECO_FROZEN)/designs/sdm_lane.json; do \
	  awk -v tests='$(ECO_NEW_TESTS)' ' \
	    /"plusargs"/ { print; skip = 1; next } \
	    skip && /\]/ { count = split(tests, name, " "); \
	                   for (i = 1; i <= count; i++) \
	                     printf "      \"+test=%s +seed=1\"%s\n", name[i], i < count ? "," : ""; \
	                   skip = 0 } \
	    !skip' $$design >$$design.new && mv $$design.new $$design; \
	done
	touch $@

# ---------------------------------------------------------------------------
# Function checks on the patched sources
# ---------------------------------------------------------------------------

ECO_CHECKS ?= lock,design,bench

.PHONY: eco_function_lane eco_function_top
eco_function_lane: $(ECO_SRC)/PATCHED
	$(SIGNOFF) run signoff/sdm_lane_eco.toml --only $(ECO_CHECKS) -j $(ECO_CORES) -D eco_src=$(ECO_SRC) \
	  --out $(ECO_OUT)/sdm_lane_eco.function

eco_function_top: $(ECO_SRC)/PATCHED
	$(SIGNOFF) run signoff/sdm_top_eco.toml --only $(ECO_CHECKS) -j $(ECO_CORES) -D eco_src=$(ECO_SRC) \
	  --out $(ECO_OUT)/sdm_top_eco.function

# ---------------------------------------------------------------------------
# New tests on the frozen RTL
# ---------------------------------------------------------------------------

# Each new test must fail on the frozen RTL, and on an LLR mismatch of its
# own, not on a compile error, a scenario check or a time-out.
ECO_FROZEN_RUN = $(ECO_OUT)/eco_frozen_tests

.PHONY: eco_frozen_tests
eco_frozen_tests: $(ECO_FROZEN)/PATCHED
	mkdir -p $(ECO_OUT)
	-$(SIGNOFF) run signoff/sdm_top_eco.toml --only bench -v -j $(ECO_CORES) -D eco_src=$(ECO_FROZEN) \
	  --out $(ECO_FROZEN_RUN) >$(ECO_FROZEN_RUN).log 2>&1
	cat $(ECO_FROZEN_RUN).log
	for test in $(ECO_NEW_TESTS); do \
	  grep "fail run/test=$$test,seed=1: BENCH FAIL: LLR mismatch" $(ECO_FROZEN_RUN).log || exit 1; \
	done
	! grep 'pass run/' $(ECO_FROZEN_RUN).log
	grep '^SIGNOFF FAIL' $(ECO_FROZEN_RUN).log

# ---------------------------------------------------------------------------
# Power feed points
# ---------------------------------------------------------------------------

# The late change keeps the top's outline and mesh, so its feed points are
# those of the frozen top's floorplan.
.PHONY: eco_power_sources
eco_power_sources: $(TOP_RESULTS)/2_floorplan.odb
	tclsh scripts/power_sources.tcl $(TOP_RESULTS)/sdm_top_bumps.txt signoff/sdm_top_eco.toml
