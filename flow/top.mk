# ============================================================================
# top.mk : sdm_top flow targets
# ============================================================================

TOP_BUILD   ?= $(CURDIR)/build/sdm_top
TOP_CONFIG  := $(CURDIR)/flow/top/config.mk
TOP_RESULTS := $(TOP_BUILD)/results/asap7/sdm_top/base

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_BUILD) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(DONT_USE_CELLS)' LANE_VIEWS=$(LANE_VIEWS) LANE_LATENCY_FILE=$(TOP_LANE_LATENCY)

# The routed lane's mean register clock latency, which the top's tree aims at
TOP_LANE_LATENCY = $(TOP_BUILD)/lane_latency.txt

# An ORFS stage of our own: openroad with the flow's environment
TOP_RUN = $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/$(1).tcl RUN_LOG_NAME_STEM=$(2)

# Checks of a stage in both modes at the slow corner, and from the clock
# tree on in the functional mode at the fast corner too
TOP_CHECK_RUNS = func:slow shift:slow $(if $(filter 1_% 2_% 3_%,$(1)),,func:fast)
TOP_CHECK = $(foreach run,$(call TOP_CHECK_RUNS,$(1)),$(call TOP_RUN,check,$(1)_check_$(subst :,_,$(run))) \
  CHECK_STAGE=$(1) CHECK_MODE=$(word 1,$(subst :, ,$(run))) CORNERS=$(word 2,$(subst :, ,$(run))) &&) true

TOP_SOURCES = rtl/common/sdm_pkg.sv $(filter-out %/sdm_pkg.sv,$(wildcard rtl/common/*.sv)) \
  $(wildcard rtl/top/*.sv)
TOP_SDC     = constraints/sdm_top_func.sdc constraints/sdm_top_shift.sdc
TOP_SETUP   = flow/top/config.mk $(wildcard flow/lib/*.tcl)

# The lane's flow writes its LEF after both timing models, so the LEF alone
# stands for the three views.
TOP_VIEWS   = $(LANE_VIEWS)/sdm_lane.lef

.PHONY: top_synth top_floorplan top_place top_cts top_route top_final top_clean

top_synth:     $(TOP_RESULTS)/1_synth.odb
top_floorplan: $(TOP_RESULTS)/2_floorplan.odb
top_place:     $(TOP_RESULTS)/3_place.odb
top_cts:       $(TOP_RESULTS)/4_cts.odb
top_route:     $(TOP_RESULTS)/5_route.odb
top_final:     $(TOP_RESULTS)/6_final.gds $(TOP_BUILD)/sdm_top_routed.png

# The lane's routed layout, merged into the top's GDS
LANE_GDS = $(LANE_BUILD)/results/asap7/sdm_lane/base/6_final.gds

# ============================================================================
# The top from its committed release
# ============================================================================

# As for the lane (flow/lane.mk): with TOP_RELEASE=1 the rules of the top's
# stages, from synthesis to the routed picture, give way to one rule that
# unpacks the committed release (handoff/sdm_top/release, packed by 'make
# top_release', scripts/release.sh) into build/sdm_top, after checking
# that the top's inputs and the lane's release are those it was built
# from, and each file's hash. It needs the lane's release too (Makefile
# sets LANE_RELEASE). The hand-off views are made again from the restored
# final database by make top_handoff.
TOP_RELEASE_DIR  := $(CURDIR)/handoff/sdm_top/release
TOP_FROM_RELEASE := $(if $(TOP_RELEASE),$(filter $(CURDIR)/build/sdm_top,$(TOP_BUILD)))

ifneq ($(TOP_FROM_RELEASE),)

TOP_RELEASE_FILES := $(addprefix $(TOP_BUILD)/,$(shell awk '{print $$2}' $(TOP_RELEASE_DIR)/manifest.sha256))

$(TOP_RELEASE_FILES) &: $(TOP_RELEASE_DIR)/top.tar.xz $(TOP_RELEASE_DIR)/manifest.sha256 \
  $(TOP_RELEASE_DIR)/release.txt scripts/release.sh
	scripts/release.sh top restore $(TOP_BUILD) $(TOP_RELEASE_DIR)

else

# ============================================================================
# Synthesis
# ============================================================================

$(TOP_RESULTS)/1_synth.odb: $(TOP_SOURCES) $(TOP_SDC) $(TOP_SETUP) $(TOP_VIEWS) \
  flow/top/scan.tcl flow/top/check.tcl
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	$(call TOP_CHECK,1_synth)

# ============================================================================
# Floorplan, lanes, pins and power grid
# ============================================================================

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_SETUP) flow/top/setup.tcl \
  flow/top/floorplan.tcl flow/top/pins.tcl flow/top/pdn.tcl flow/top/check.tcl
	$(TOP_ORFS) do-floorplan
	$(call TOP_CHECK,2_floorplan)

# ============================================================================
# Placement and repair
# ============================================================================

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb flow/top/edges.tcl flow/top/repair.tcl flow/top/chains.tcl \
  flow/top/check.tcl flow/top/picture.tcl flow/top/picture.py
	$(TOP_ORFS) do-place
	$(call TOP_CHECK,3_place)
	$(call TOP_RUN,picture,3_picture) PICTURE_STAGE=3_place

# ============================================================================
# Clock tree
# ============================================================================

# Read off the lane's final database and extraction at SS
$(TOP_LANE_LATENCY): $(LANE_RESULTS)/6_final.odb flow/top/lane_latency.tcl constraints/sdm_lane_func.sdc
	mkdir -p $(TOP_BUILD)
	$(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/lane_latency.tcl RUN_LOG_NAME_STEM=7_lane_latency \
	  CORNERS=slow LANE_LATENCY_FILE=$@.tmp
	mv $@.tmp $@

# The same at FF, for the hold step's reading of flat timing's reference
TOP_LANE_LATENCY_FAST = $(TOP_BUILD)/lane_latency_fast.txt
$(TOP_LANE_LATENCY_FAST): $(LANE_RESULTS)/6_final.odb flow/top/lane_latency.tcl constraints/sdm_lane_func.sdc
	mkdir -p $(TOP_BUILD)
	$(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/lane_latency.tcl RUN_LOG_NAME_STEM=7_lane_latency_fast \
	  CORNERS=fast LANE_LATENCY_FILE=$@.tmp
	mv $@.tmp $@

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb flow/top/clock.tcl flow/top/domains.tcl \
  flow/top/cts_repair.tcl flow/top/check.tcl $(TOP_LANE_LATENCY)
	$(TOP_ORFS) do-cts
	$(call TOP_CHECK,4_cts)

# ============================================================================
# Routing and fill
# ============================================================================

# The router's result is kept apart, so that the repair on its extracted
# wires can be run again on its own
$(TOP_RESULTS)/5_2_route_unrepaired.odb: $(TOP_RESULTS)/4_cts.odb flow/top/route.tcl
	$(TOP_ORFS) do-5_1_grt do-5_2_route
	mv $(TOP_RESULTS)/5_2_route.odb $@

# After the rounds, the report inputs' two rounds (flow/top/report_inputs.tcl,
# runs/top_route_10.rst): the first gives the 37 capture registers their
# own leaf behind three delay cells and mends the legs on the placement
# estimate; the second, on the first's routed wires, mends the legs again
# (REPORT_ADJUST=1, nothing bypassed). Each round is skipped where its
# extraction reads clean.
TOP_REPORT_ROUNDS_FIRST = $(shell echo $$(( $(ECO_ROUNDS) + 1 )))
TOP_REPORT_VARS = ECO_PRE_REPAIR_TCL=$(CURDIR)/flow/top/report_inputs.tcl \
  ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=5
TOP_ADJUST_VARS = $(TOP_REPORT_VARS) REPORT_ADJUST=1 REPORT_HOLD_TARGET=10

# What a repair round reads, so that a round routed by an earlier run is
# taken again only while it is newer than all of it
TOP_ROUND_DEPS = flow/top.mk flow/top/eco.tcl flow/top/config.mk flow/top/report_inputs.tcl $(TOP_SDC) \
  $(filter-out %.sh,$(ECO_SCRIPTS)) $(TOP_VIEWS)

$(TOP_RESULTS)/5_route.odb: export ECO_ROUND_DEPS = $(abspath $(TOP_ROUND_DEPS))
$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_2_route_unrepaired.odb flow/top/eco.tcl $(ECO_SCRIPTS) \
  flow/top/report_inputs.tcl flow/top/fill.tcl flow/top/check.tcl
	flow/lib/eco_rounds.sh "$(TOP_ORFS) run" $(CURDIR)/flow/top/eco.tcl $(TOP_RESULTS) \
	  $(TOP_BUILD)/logs/asap7/sdm_top/base $(TOP_BUILD)/reports/asap7/sdm_top/base $(ECO_ROUNDS)
	cp -p $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_route_rounds.odb
	flow/lib/eco_rounds.sh "$(TOP_ORFS) $(TOP_REPORT_VARS) run" $(CURDIR)/flow/top/eco.tcl $(TOP_RESULTS) \
	  $(TOP_BUILD)/logs/asap7/sdm_top/base $(TOP_BUILD)/reports/asap7/sdm_top/base 1 \
	  5_2_route_rounds.odb $(TOP_REPORT_ROUNDS_FIRST)
	cp -p $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_route_report.odb
	flow/lib/eco_rounds.sh "$(TOP_ORFS) $(TOP_ADJUST_VARS) run" $(CURDIR)/flow/top/eco.tcl $(TOP_RESULTS) \
	  $(TOP_BUILD)/logs/asap7/sdm_top/base $(TOP_BUILD)/reports/asap7/sdm_top/base 1 \
	  5_2_route_report.odb $(shell echo $$(( $(ECO_ROUNDS) + 2 )))
	$(TOP_ORFS) do-5_3_fillcell
	$(call TOP_RUN,fill,5_3_fillcell_connect)
	$(TOP_ORFS) do-5_route do-5_route.sdc
	$(call TOP_CHECK,5_route)

# ============================================================================
# Final database and GDS
# ============================================================================

# Last fixes on the routed top's own extraction (flow/top/trim.tcl): hold
# buffers off the report legs that miss setup and a repeater on each net
# over the slew limit, then every net routed again on its guides as in the
# rounds (ECO_FULL_ROUTE), then fill and the figures. A pin without an
# access point stops the route, and its net is then routed too, as in
# flow/lib/eco_rounds.sh.
TOP_TRIM_VARS = TRIM_SETUP_TARGET=5 TRIM_HOLD_TARGET=5 TRIM_REPEATER_CELL=BUFx12f_ASAP7_75t_R \
  ECO_CONSTRAINTS=$(CURDIR)/flow/top/eco.tcl ECO_NETS=$(TOP_RESULTS)/5_4_trim.nets \
  ECO_PINS=$(TOP_RESULTS)/5_4_trim.pins ECO_DRC=$(TOP_BUILD)/reports/asap7/sdm_top/base/5_4_trim_drc.rpt \
  TRIM_SWAPS=$(TOP_RESULTS)/6_0_trim.swaps TRIM_SWAP_TARGET=12

# The route of a last step's changed nets in a session of its own
# (flow/lib/eco_route.tcl): $(1) the step's variables, $(2) its stem, whose
# .pins file lists pins found without an access point, $(3) and $(4) the
# databases in and out. A pin without an access point stops the route, and
# its net is then routed too in the next attempt, as in
# flow/lib/eco_rounds.sh.
define TOP_ECO_ROUTE
	: > $(TOP_RESULTS)/$(2).pins
	for attempt in 1 2 3 4 5; do \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/eco_route.tcl RUN_LOG_NAME_STEM=$(2)_route \
	    $(1) ECO_INPUT=$(3) ECO_OUTPUT=$(4) && break; \
	  pin=$$(grep -o 'Pin [^ ]* does not have access point' \
	    $(TOP_BUILD)/logs/asap7/sdm_top/base/$(2)_route.log | tail -1 | cut -d' ' -f2); \
	  if [ -z "$$pin" ] || [ $$attempt -eq 5 ] || grep -qxF "$$pin" $(TOP_RESULTS)/$(2).pins; then exit 1; fi; \
	  echo "$$pin" >> $(TOP_RESULTS)/$(2).pins; \
	done
endef

$(TOP_RESULTS)/5_4_trim_route.odb: $(TOP_RESULTS)/5_route.odb flow/top/trim.tcl flow/top/eco.tcl \
  flow/lib/eco_route.tcl
	$(call TOP_RUN,trim,5_4_trim) $(TOP_TRIM_VARS)
	$(call TOP_ECO_ROUTE,$(TOP_TRIM_VARS),5_4_trim,5_4_trim_prep.odb,5_4_trim_route.odb)

$(TOP_RESULTS)/6_0_trim.odb: $(TOP_RESULTS)/5_4_trim_route.odb flow/top/trim_fill.tcl
	$(call TOP_RUN,trim_fill,5_4_trim_fill) $(TOP_TRIM_VARS)

# Threshold-voltage swaps on the trimmed top's extraction, found by
# flow/top/swap.tcl and made with every wire kept by the changed lane's
# swap step. The result is the database that the stock fill step would
# otherwise copy from 5_route.odb, since the kit's flow adds no density
# fill.
$(TOP_RESULTS)/6_0_trim.swaps: $(TOP_RESULTS)/6_0_trim.odb flow/top/swap.tcl
	$(call TOP_RUN,swap,5_5_swap_find) $(TOP_TRIM_VARS)

$(TOP_RESULTS)/6_1_swap.odb: $(TOP_RESULTS)/6_0_trim.odb $(TOP_RESULTS)/6_0_trim.swaps \
  flow/lane_eco/fix_swap.tcl
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lane_eco/fix_swap.tcl RUN_LOG_NAME_STEM=5_5_swap \
	  ECO_INPUT=6_0_trim.odb ECO_INPUT_SDC=6_0_trim.sdc ECO_SWAPS=$(TOP_RESULTS)/6_0_trim.swaps \
	  ECO_OUTPUT=6_1_swap.odb

# Hold at FF as sign-off reads it (flow/top/hold.tcl), in rounds of two
# passes. The first pass of a round: the reference pins that sign-off's
# sessions of one corner pick (flow/top/corner_picks.tcl), slower variants
# on the paths under the target, a buffer where they are not enough, a
# repeater on each net over the slew limit; every net routed again on its
# guides (an incremental route of round 1's 34 nets stood at 79 markers
# after six iterations, runs/ring_node_3.rst); fill, the extraction and
# the figures (flow/top/hold_fill.tcl). The second pass, on that route's
# wires and pins picked again: faster variants where setup is under its
# target, faster drivers where slew is over the limit, slower variants
# where hold is under its target, no buffer (HOLD_INSERT=0), made with
# every wire kept by the changed lane's swap step. Round 1 starts from the
# swapped top; round 2 from round 1's result, where round 1's route left
# one net 5 ps over the slew limit that no variant mends. The last
# round's result is the database that the stock fill step would otherwise
# copy from 5_route.odb, since the kit's flow adds no density fill.
TOP_HOLD_VARS = HOLD_TARGET=2 HOLD_SETUP_TARGET=3 HOLD_BUFFER_CELL=BUFx2_ASAP7_75t_R \
  HOLD_REPEATER_CELL=BUFx12f_ASAP7_75t_R ECO_CONSTRAINTS=$(CURDIR)/flow/top/eco.tcl ECO_FULL_ROUTE=1

# Pins picked at each corner: $(1) database, $(2) wires, $(3) log stem,
# $(4) further variables
define TOP_CORNER_PICKS
	rm -f $@.tmp
	$(call TOP_RUN,corner_picks,$(3)_slow) ECO_CONSTRAINTS=$(CURDIR)/flow/top/eco.tcl CORNERS=slow \
	  PICK_DB=$(1) PICK_SPEF=$(2) PICK_FILE=$@.tmp $(4)
	$(call TOP_RUN,corner_picks,$(3)_fast) ECO_CONSTRAINTS=$(CURDIR)/flow/top/eco.tcl CORNERS=fast \
	  PICK_DB=$(1) PICK_SPEF=$(2) PICK_FILE=$@.tmp $(4)
	mv $@.tmp $@
endef

# One round: $(1) first pass's stem, $(2) second pass's stem, $(3) database
# in, $(4) its wires, $(5) database out, $(6) further variables of the
# picks, $(7) their further inputs
define TOP_HOLD_ROUND
$(1)_FIRST = $(TOP_HOLD_VARS) HOLD_INSERT=1 HOLD_INPUT=$(3) HOLD_SPEF=$(4) \
  HOLD_PICKS=$(TOP_RESULTS)/$(1).picks HOLD_CHANGES=$(TOP_RESULTS)/$(1).changes \
  HOLD_PREP=$(1)_prep.odb HOLD_ROUTED=$(1)_route.odb HOLD_FILLED=$(1).odb \
  HOLD_AFTER=$(TOP_RESULTS)/$(1)_after.spef ECO_NETS=$(TOP_RESULTS)/$(1).nets \
  ECO_PINS=$(TOP_RESULTS)/$(1).pins ECO_DRC=$(TOP_BUILD)/reports/asap7/sdm_top/base/$(1)_drc.rpt
$(1)_SECOND = $(TOP_HOLD_VARS) HOLD_INSERT=0 HOLD_INPUT=$(1).odb \
  HOLD_SPEF=$(TOP_RESULTS)/$(1)_after.spef HOLD_PICKS=$(TOP_RESULTS)/$(2).picks \
  HOLD_CHANGES=$(TOP_RESULTS)/$(2).changes HOLD_SWAPS=$(TOP_RESULTS)/$(2).swaps

$(TOP_RESULTS)/$(1).picks: $(TOP_RESULTS)/$(3) flow/top/corner_picks.tcl flow/top/eco.tcl $(TOP_SDC) $(7)
	$$(call TOP_CORNER_PICKS,$(3),$(4),$(1)_picks,$(6))

$(TOP_RESULTS)/$(1)_prep.odb: $(TOP_RESULTS)/$(3) $(TOP_RESULTS)/$(1).picks \
  flow/top/hold.tcl flow/top/corner_delays.tcl
	$$(call TOP_RUN,hold,$(1)) $$($(1)_FIRST)

$(TOP_RESULTS)/$(1)_route.odb: $(TOP_RESULTS)/$(1)_prep.odb flow/lib/eco_route.tcl
	$$(call TOP_ECO_ROUTE,$$($(1)_FIRST),$(1),$(1)_prep.odb,$(1)_route.odb)

$(TOP_RESULTS)/$(1).odb: $(TOP_RESULTS)/$(1)_route.odb flow/top/hold_fill.tcl
	$$(call TOP_RUN,hold_fill,$(1)_fill) $$($(1)_FIRST)

$(TOP_RESULTS)/$(2).picks: $(TOP_RESULTS)/$(1).odb flow/top/corner_picks.tcl flow/top/eco.tcl $(TOP_SDC) $(7)
	$$(call TOP_CORNER_PICKS,$(1).odb,$(TOP_RESULTS)/$(1)_after.spef,$(2)_picks,$(6))

$(TOP_RESULTS)/$(2).swaps: $(TOP_RESULTS)/$(1).odb $(TOP_RESULTS)/$(2).picks \
  flow/top/hold.tcl flow/top/corner_delays.tcl
	$$(call TOP_RUN,hold,$(2)) $$($(1)_SECOND)

$(TOP_RESULTS)/$(5): $(TOP_RESULTS)/$(1).odb $(TOP_RESULTS)/$(2).swaps flow/lane_eco/fix_swap.tcl
	$$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lane_eco/fix_swap.tcl RUN_LOG_NAME_STEM=$(2)_swap \
	  ECO_INPUT=$(1).odb ECO_INPUT_SDC=$(1).sdc ECO_SWAPS=$(TOP_RESULTS)/$(2).swaps ECO_OUTPUT=$(5)
endef

$(eval $(call TOP_HOLD_ROUND,6_1_hold,6_1_hold2,6_1_swap.odb,$(TOP_RESULTS)/5_4_trim_after.spef,6_1_hold2.odb))
$(eval $(call TOP_HOLD_ROUND,6_1_hold3,6_1_hold4,6_1_hold2.odb,$(TOP_RESULTS)/6_1_hold_after.spef,6_1_hold4.odb))

# Round 3 reads each input's hold from the earlier of sign-off's reference
# and flat timing's, which also takes in the lanes' registers: on the top
# with the three ring node mends, rounds 1 and 2 left the report inputs'
# hold at +2.3 ps at FF in sign-off and -4.4 ps in flat timing
# (runs/ring_node_3.rst).
$(eval $(call TOP_HOLD_ROUND,6_1_hold5,6_1_hold6,6_1_hold4.odb,$(TOP_RESULTS)/6_1_hold3_after.spef,6_1_fill.odb,PICK_LANE_LATENCY=$(TOP_LANE_LATENCY_FAST),$(TOP_LANE_LATENCY_FAST)))

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_1_fill.odb $(LANE_GDS) flow/top/final.tcl
	$(TOP_ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report elapsed
	$(call TOP_CHECK,6_final)
	$(TOP_ORFS) do-gds

$(TOP_BUILD)/sdm_top_routed.png: $(TOP_RESULTS)/6_final.gds flow/top/picture.tcl flow/top/picture.py
	$(call TOP_RUN,picture,6_picture) PICTURE_STAGE=6_final

# The release of the finished top, for a later build's TOP_RELEASE=1
.PHONY: top_release
top_release: $(TOP_RESULTS)/6_final.gds $(TOP_BUILD)/sdm_top_routed.png
	scripts/release.sh top pack $(TOP_BUILD) $(TOP_RELEASE_DIR)

endif

# An unfinished top, packed where its chain stopped: 'make top_resume_pack
# RESUME_DB=<newest finished database> RESUME_FILES=<further results>'
# packs it into handoff/sdm_top/resume (scripts/release.sh top_resume;
# RESUME_FILES names the extractions that the later rules start from and
# the repair rounds routed so far, with their inputs), and 'make
# top_resume' on another build folder unpacks it with the dates as built
# and makes the rest of the chain and the hand-off views, with the
# database marked old (make -o), so that nothing before it is made again.
# The restore checks the content of every file that the repair rounds
# read (ECO_ROUND_DEPS: the top's scripts, constraints, this make file and
# the lane release's manifest, which names the lane LEF), so the rounds'
# date check against those files is left out (ECO_ROUND_DEPS empty): in a
# new checkout, and with the lane unpacked again, they are all newer than
# the rounds, whose own order of dates the restore keeps.
TOP_RESUME_DIR := $(CURDIR)/handoff/sdm_top/resume
TOP_RESUME_DB   = $(shell awk '$$1 == "resume_db" {print $$2}' $(TOP_RESUME_DIR)/release.txt)
TOP_RESUME_OLD  = $(shell awk '$$1 == "resume_old" {$$1 = ""; print}' $(TOP_RESUME_DIR)/release.txt)

.PHONY: top_resume_pack top_resume
top_resume_pack:
	test -n "$(RESUME_DB)" && test -f $(TOP_RESULTS)/$(RESUME_DB)
	RESUME_DB='$(RESUME_DB)' RESUME_FILES='$(RESUME_FILES)' RESUME_OLD='$(RESUME_OLD)' \
	  scripts/release.sh top_resume pack $(TOP_BUILD) $(TOP_RESUME_DIR)

top_resume:
	test -n "$(TOP_RESUME_DB)"
	test -f $(TOP_RESULTS)/$(TOP_RESUME_DB) || \
	  scripts/release.sh top_resume restore $(TOP_BUILD) $(TOP_RESUME_DIR)
	$(MAKE) --no-print-directory top_final top_handoff LANE_RELEASE=1 ECO_ROUND_DEPS= \
	  $(foreach db,$(TOP_RESUME_DB) $(TOP_RESUME_OLD),-o $(TOP_RESULTS)/$(db))

# A round on the report inputs alone (flow/top/report_inputs.tcl), from the
# top of record's last routed round, as top builds 10 and 11 were made
# (four delay cells at the tap, then one bypassed), then fill, final database, GDS and
# picture (runs/top_route_10.rst). The round's own repair keeps margins
# under the report inputs' targets, so that it leaves their legs alone.
# The stage checks (TOP_CHECK) are left out: they read the global route's
# log of the top's first route, which a database taken over from an
# earlier build does not carry, and the round's extraction reports the
# figures. REPORT_ADJUST=1 on a database that already has the capture leaf
# bypasses the delay cells named in REPORT_CAPTURE_BYPASS and mends the legs.
TOP_REPORT_ROUND_FROM ?= 5_2_eco_round4.odb
TOP_REPORT_ROUND      ?= 5
TOP_REPORT_ROUND_VARS  = ECO_PRE_REPAIR_TCL=$(CURDIR)/flow/top/report_inputs.tcl \
  ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=5 REPORT_CAPTURE_DELAY=BUFx2_ASAP7_75t_R:4 \
  REPORT_CAPTURE_DELAY_AT=tap $(TOP_REPORT_EXTRA)

.PHONY: top_report_round
top_report_round:
	rm -f $(TOP_RESULTS)/5_2_eco_round$(TOP_REPORT_ROUND)* $(TOP_RESULTS)/5_3_fillcell.odb \
	  $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/6_*
	ECO_FULL_ROUTE=1 flow/lib/eco_rounds.sh "$(TOP_ORFS) $(TOP_REPORT_ROUND_VARS) run" \
	  $(CURDIR)/flow/top/eco.tcl $(TOP_RESULTS) $(TOP_BUILD)/logs/asap7/sdm_top/base \
	  $(TOP_BUILD)/reports/asap7/sdm_top/base 1 $(TOP_REPORT_ROUND_FROM) $(TOP_REPORT_ROUND)
	$(TOP_ORFS) do-5_3_fillcell
	$(call TOP_RUN,fill,5_3_fillcell_connect)
	$(TOP_ORFS) do-5_route do-5_route.sdc
	$(TOP_ORFS) do-finish
	$(TOP_ORFS) do-gds
	$(call TOP_RUN,picture,6_picture) PICTURE_STAGE=6_final

# A top routed on an earlier lane abstract is put on the current lane LEF,
# where the lane was finished later with the same outline and pins
.PHONY: top_relink
top_relink:
	openroad -python -exit flow/top/relink.py $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.odb \
	  $(LANE_VIEWS)/sdm_lane.lef

# The sign-off file's feed points, from the list the floorplan writes
.PHONY: top_power_sources
top_power_sources: $(TOP_RESULTS)/2_floorplan.odb
	tclsh scripts/power_sources.tcl $(TOP_RESULTS)/sdm_top_bumps.txt signoff/sdm_top.toml

top_clean:
	rm -rf $(TOP_BUILD)/results $(TOP_BUILD)/logs $(TOP_BUILD)/reports \
	  $(TOP_BUILD)/objects $(TOP_BUILD)/run_rows.txt $(TOP_BUILD)/sdm_top_placed.png \
	  $(TOP_BUILD)/sdm_top_routed.png
