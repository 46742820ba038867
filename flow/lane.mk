# ============================================================================
# lane.mk : sdm_lane flow targets
# ============================================================================

LANE_BUILD   ?= $(CURDIR)/build/sdm_lane
LANE_CONFIG  := $(CURDIR)/flow/lane/config.mk
LANE_RESULTS := $(LANE_BUILD)/results/asap7/sdm_lane/base
LANE_CHECKED := $(LANE_BUILD)/checked
LANE_VIEWS   := $(LANE_BUILD)/views

LANE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(LANE_CONFIG) WORK_HOME=$(LANE_BUILD) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(DONT_USE_CELLS)' $(if $(LANE_VERILOG),LANE_VERILOG='$(LANE_VERILOG)')

# An ORFS stage of our own: openroad with the flow's environment
LANE_RUN = $(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lane/$(1).tcl RUN_LOG_NAME_STEM=$(2)

LANE_SOURCES = $(if $(LANE_VERILOG),$(LANE_VERILOG),rtl/common/sdm_pkg.sv \
  $(filter-out %/sdm_pkg.sv,$(wildcard rtl/common/*.sv)) $(wildcard rtl/lane/*.sv))
LANE_SDC     = constraints/sdm_lane_func.sdc constraints/sdm_lane_shift.sdc
LANE_SETUP   = flow/lane/config.mk flow/lane/setup.tcl $(wildcard flow/lib/*.tcl)

.PHONY: lane_synth lane_floorplan lane_place lane_abstract lane_cts lane_route \
  lane_final lane_views lane_clean

lane_synth:     $(LANE_CHECKED)/1_synth
lane_floorplan: $(LANE_CHECKED)/2_floorplan
lane_place:     $(LANE_CHECKED)/3_place $(LANE_BUILD)/sdm_lane_placed.png
lane_abstract:  $(LANE_BUILD)/views_placed/sdm_lane.lef
lane_cts:       $(LANE_CHECKED)/4_cts
lane_route:     $(LANE_CHECKED)/5_route
lane_final:     $(LANE_CHECKED)/6_final $(LANE_RESULTS)/6_final.gds $(LANE_BUILD)/sdm_lane_routed.png
lane_views:     $(LANE_VIEWS)/READY_ROUTED

# ============================================================================
# The lane from its committed release
# ============================================================================

# A later build can start from the committed release of the routed lane
# (handoff/sdm_lane, packed by 'make lane_release', scripts/lane_release.sh)
# instead of building the lane again: with LANE_RELEASE=1 the rules of the
# lane's stages, checks and views give way to one rule that unpacks the
# release into build/sdm_lane, after checking that the lane's inputs are
# those it was built from and each file's hash. Other build folders (the
# changed lane's synthesis) keep the rules.
LANE_RELEASE_DIR  := $(CURDIR)/handoff/sdm_lane
LANE_FROM_RELEASE := $(if $(LANE_RELEASE),$(filter $(CURDIR)/build/sdm_lane,$(LANE_BUILD)))

ifneq ($(LANE_FROM_RELEASE),)

LANE_RELEASE_FILES := $(addprefix $(LANE_BUILD)/,$(shell awk '{print $$2}' $(LANE_RELEASE_DIR)/manifest.sha256))

$(LANE_RELEASE_FILES) &: $(LANE_RELEASE_DIR)/lane.tar.xz $(LANE_RELEASE_DIR)/manifest.sha256 \
  $(LANE_RELEASE_DIR)/release.txt scripts/lane_release.sh
	scripts/lane_release.sh restore $(LANE_BUILD) $(LANE_RELEASE_DIR)

else

# ============================================================================
# Stages
# ============================================================================

# Each stage starts once the checks of the one before have passed. A change
# to the checks alone reruns the checks, not the stages.
$(LANE_RESULTS)/1_synth.odb: $(LANE_SOURCES) constraints/sdm_lane_func.sdc flow/lane/config.mk
	$(LANE_ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(LANE_RESULTS)/2_floorplan.odb: $(LANE_RESULTS)/1_synth.odb flow/lane/config.mk \
  flow/lane/setup.tcl flow/lib/scan.tcl flow/lib/report.tcl flow/lane/floorplan.tcl \
  flow/lane/pins.tcl flow/lane/pdn.tcl | $(LANE_CHECKED)/1_synth
	$(call LANE_RUN,floorplan,2_1_floorplan)
	cp $(LANE_RESULTS)/2_1_floorplan.odb $(LANE_RESULTS)/2_2_floorplan_macro.odb
	$(LANE_ORFS) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

$(LANE_RESULTS)/3_place.odb: $(LANE_RESULTS)/2_floorplan.odb flow/lane/config.mk \
  flow/lane/stitch.tcl flow/lane/fence.tcl flow/lane/spares.tcl flow/lane/repair.tcl \
  | $(LANE_CHECKED)/2_floorplan
	$(LANE_ORFS) do-place

$(LANE_RESULTS)/4_cts.odb: $(LANE_RESULTS)/3_place.odb flow/lane/tree.tcl \
  flow/lane/clock.tcl flow/lib/clock.tcl | $(LANE_CHECKED)/3_place
	$(LANE_ORFS) do-cts

# Global routing stops on any overflow, so a finished 5_1_grt has none
$(LANE_RESULTS)/5_1_grt.odb: $(LANE_RESULTS)/4_cts.odb | $(LANE_CHECKED)/4_cts
	$(LANE_ORFS) do-5_1_grt
	$(call LANE_RUN,connect,5_1_grt_connect) CONNECT_STAGE=5_1_grt

# The router's result is kept apart, so that the repair on its extracted
# wires can be run again on its own
$(LANE_RESULTS)/5_2_route_unrepaired.odb: $(LANE_RESULTS)/5_1_grt.odb | $(LANE_CHECKED)/5_1_grt
	$(LANE_ORFS) do-5_2_route
	mv $(LANE_RESULTS)/5_2_route.odb $@

# What a repair round reads, so that a round routed by an earlier run is
# taken again only while it is newer than all of it
LANE_ROUND_DEPS = flow/lane.mk flow/lane/eco.tcl flow/lane/config.mk $(LANE_SDC) $(filter-out %.sh,$(ECO_SCRIPTS))

$(LANE_RESULTS)/5_route.odb: export ECO_ROUND_DEPS = $(abspath $(LANE_ROUND_DEPS))
$(LANE_RESULTS)/5_route.odb: $(LANE_RESULTS)/5_2_route_unrepaired.odb flow/lane/eco.tcl $(ECO_SCRIPTS)
	flow/lib/eco_rounds.sh "$(LANE_ORFS) run" $(CURDIR)/flow/lane/eco.tcl $(LANE_RESULTS) \
	  $(LANE_BUILD)/logs/asap7/sdm_lane/base $(LANE_BUILD)/reports/asap7/sdm_lane/base $(ECO_ROUNDS)
	$(LANE_ORFS) do-5_3_fillcell
	$(call LANE_RUN,connect,5_3_fillcell_connect) CONNECT_STAGE=5_3_fillcell
	$(LANE_ORFS) do-5_route do-5_route.sdc

$(LANE_RESULTS)/6_final.odb: $(LANE_RESULTS)/5_route.odb | $(LANE_CHECKED)/5_route
	$(LANE_ORFS) do-finish

$(LANE_RESULTS)/6_final.gds: $(LANE_RESULTS)/6_final.odb | $(LANE_CHECKED)/6_final
	$(LANE_ORFS) do-gds

# ============================================================================
# Checks
# ============================================================================

# Both modes at the slow corner, and from the clock tree on the functional
# mode at the fast corner too. Any fault stops the flow.
LANE_CHECK_RUNS = func:slow shift:slow $(if $(filter 1_% 2_% 3_%,$(1)),,func:fast)

$(LANE_CHECKED)/%: $(LANE_RESULTS)/%.odb $(LANE_SDC) $(LANE_SETUP) flow/lane/check.tcl
	$(foreach run,$(call LANE_CHECK_RUNS,$*),$(call LANE_RUN,check,$*_check_$(subst :,_,$(run))) \
	  CHECK_STAGE=$* CHECK_MODE=$(word 1,$(subst :, ,$(run))) CORNERS=$(word 2,$(subst :, ,$(run))) &&) true
	mkdir -p $(LANE_CHECKED) && touch $@

$(LANE_BUILD)/sdm_lane_placed.png: $(LANE_RESULTS)/3_place.odb flow/lane/picture.tcl flow/lane/picture.py
	$(call LANE_RUN,picture,3_picture) PICTURE_STAGE=3_place

$(LANE_BUILD)/sdm_lane_routed.png: $(LANE_RESULTS)/6_final.odb flow/lane/picture.tcl flow/lane/picture.py
	$(call LANE_RUN,picture,6_picture) PICTURE_STAGE=6_final

# ============================================================================
# Abstract views
# ============================================================================

# Each corner's timing model is written in a session of its own, because with
# both corners loaded the fast model takes the slow clock-to-output times.
# The placed views are an early estimate for the top and go to a folder of
# their own. The routed views replace nothing else.
$(LANE_BUILD)/views_placed/sdm_lane.lef: $(LANE_RESULTS)/3_place.odb flow/lane/abstract.tcl \
  constraints/sdm_lane_func.sdc | $(LANE_CHECKED)/3_place
	mkdir -p $(LANE_BUILD)/views_placed
	$(foreach corner,fast slow,$(call LANE_RUN,abstract,4_abstract_$(corner)) CORNERS=$(corner) \
	  VIEW_STAGE=3_place LANE_VIEWS=$(LANE_BUILD)/views_placed &&) true

$(LANE_VIEWS)/READY_ROUTED: $(LANE_RESULTS)/6_final.odb flow/lane/abstract.tcl \
  constraints/sdm_lane_func.sdc | $(LANE_CHECKED)/6_final
	mkdir -p $(LANE_VIEWS)
	$(foreach corner,fast typical slow,$(call LANE_RUN,abstract,7_abstract_$(corner)) CORNERS=$(corner) \
	  VIEW_STAGE=6_final LANE_VIEWS=$(LANE_VIEWS) &&) true
	date -u +%Y-%m-%dT%H:%M:%SZ > $@

# The release of the finished lane, for a later build's LANE_RELEASE=1
.PHONY: lane_release
lane_release: $(LANE_CHECKED)/6_final $(LANE_RESULTS)/6_final.gds $(LANE_VIEWS)/READY_ROUTED \
  $(LANE_BUILD)/sdm_lane_routed.png
	scripts/lane_release.sh pack $(LANE_BUILD) $(LANE_RELEASE_DIR)

endif

# ============================================================================
# Scan flush
# ============================================================================

LANE_SCAN_CHAINS = $(LANE_RESULTS)/3_3_scan_chains.txt

.PHONY: scan_flush_lane scan_flush_lane_broken

scan_flush_lane: $(LANE_CHECKED)/6_final
	SCAN_FLUSH_JOBS=$(NUM_CORES) scripts/scan_flush.sh $(LANE_RESULTS)/6_final.v \
	  $(LANE_SCAN_CHAINS) $(LANE_BUILD)/scan_flush

# The first SI link of the netlist is tied low in a copy, and the flush must
# then fail in the bench rather than in the build.
scan_flush_lane_broken: $(LANE_CHECKED)/6_final
	mkdir -p $(LANE_BUILD)/scan_flush_broken
	sed "0,/\.SI([^)]*)/s//.SI(1'b0)/" $(LANE_RESULTS)/6_final.v \
	  > $(LANE_BUILD)/scan_flush_broken/sdm_lane_broken.v
	! SCAN_FLUSH_JOBS=$(NUM_CORES) scripts/scan_flush.sh \
	  $(LANE_BUILD)/scan_flush_broken/sdm_lane_broken.v $(LANE_SCAN_CHAINS) \
	  $(LANE_BUILD)/scan_flush_broken
	grep -q "BENCH FAIL" $(LANE_BUILD)/scan_flush_broken/run.log

lane_clean:
	rm -rf $(LANE_BUILD)/results $(LANE_BUILD)/logs $(LANE_BUILD)/reports \
	  $(LANE_BUILD)/objects $(LANE_CHECKED) $(LANE_VIEWS) \
	  $(LANE_BUILD)/views_placed $(LANE_BUILD)/run_rows.txt \
	  $(LANE_BUILD)/sdm_lane_placed.png $(LANE_BUILD)/sdm_lane_routed.png
