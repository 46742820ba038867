# ============================================================================
# lane_eco.mk : late change on the routed lane
# ============================================================================

LANE_ECO_BUILD   ?= $(CURDIR)/build/sdm_lane_eco

# The changed nets alone did not route to the end on the fenced lane
# (DRT-1231, then a crash of the second router run), so every net is routed
# again on the changed placement
LANE_ECO_FULL_ROUTE ?= 1

# Nets whose pins the change leaves are routed again on the frozen lane's
# own guides (flow/lane_eco/eco.tcl gives the reason)
LANE_ECO_KEEP_GUIDES ?= 1

# The whole route ends at this iteration; the nets of any marker left are
# then routed again alone
LANE_ECO_DRT_END_ITER ?= 25

# Setup margin (ps) of the change's timing repair on placement estimates
LANE_ECO_SETUP_MARGIN ?= 60
LANE_ECO_FROM    ?= $(LANE_RESULTS)
LANE_ECO_SOURCE  := $(LANE_ECO_BUILD)/src
LANE_ECO_SYNTH   := $(LANE_ECO_BUILD)/synth/results/asap7/sdm_lane/base
LANE_ECO_RESULTS := $(LANE_ECO_BUILD)/results/asap7/sdm_lane/base
LANE_ECO_REPORTS := $(LANE_ECO_BUILD)/reports/asap7/sdm_lane/base
LANE_ECO_VIEWS   := $(LANE_ECO_BUILD)/views

LANE_ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(LANE_CONFIG) WORK_HOME=$(LANE_ECO_BUILD) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(DONT_USE_CELLS)'

LANE_ECO_RUN = $(LANE_ECO_ORFS) run RUN_SCRIPT=$(1) RUN_LOG_NAME_STEM=$(2)

# The patched copy of the lane's sources, in the order of the lane's own list
LANE_ECO_VERILOG = $(addprefix $(LANE_ECO_SOURCE)/,rtl/common/sdm_pkg.sv \
  $(filter-out %/sdm_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) $(sort $(wildcard rtl/lane/*.sv)))

LANE_ECO_LIBERTY = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib* \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_*.lib

.PHONY: lane_eco lane_eco_synth lane_eco_views lane_eco_loops lane_eco_clean

lane_eco:       $(LANE_ECO_RESULTS)/6_final.gds lane_eco_loops
lane_eco_synth: $(LANE_ECO_SYNTH)/1_2_yosys.v
lane_eco_views: $(LANE_ECO_VIEWS)/READY
lane_eco_loops: $(LANE_ECO_REPORTS)/eco_start_loops.txt $(LANE_ECO_REPORTS)/6_1_eco_loops.txt \
  $(LANE_ECO_REPORTS)/6_fix_loops.txt $(LANE_ECO_REPORTS)/6_final_loops.txt

# ============================================================================
# The changed lane from its committed release
# ============================================================================

# As for the lane (flow/lane.mk): with LANE_ECO_RELEASE=1 the rules of the
# change's synthesis, stages, loop reports and views give way to one rule
# that unpacks the committed release (handoff/sdm_lane_eco, packed by
# 'make lane_eco_release', scripts/release.sh) into build/sdm_lane_eco,
# after checking that the change's inputs and the lane's release are those
# it was built from, and each file's hash. It needs the lane's release too
# (Makefile sets LANE_RELEASE).
LANE_ECO_RELEASE_DIR  := $(CURDIR)/handoff/sdm_lane_eco
LANE_ECO_FROM_RELEASE := $(if $(LANE_ECO_RELEASE),$(filter $(CURDIR)/build/sdm_lane_eco,$(LANE_ECO_BUILD)))

ifneq ($(LANE_ECO_FROM_RELEASE),)

LANE_ECO_RELEASE_FILES := $(addprefix $(LANE_ECO_BUILD)/,$(shell awk '{print $$2}' $(LANE_ECO_RELEASE_DIR)/manifest.sha256))

$(LANE_ECO_RELEASE_FILES) &: $(LANE_ECO_RELEASE_DIR)/lane_eco.tar.xz $(LANE_ECO_RELEASE_DIR)/manifest.sha256 \
  $(LANE_ECO_RELEASE_DIR)/release.txt scripts/release.sh
	scripts/release.sh lane_eco restore $(LANE_ECO_BUILD) $(LANE_ECO_RELEASE_DIR)

else

# ============================================================================
# Patched netlist
# ============================================================================

$(LANE_ECO_SOURCE)/PATCHED: eco/late_change.patch $(LANE_SOURCES)
	rm -rf $(LANE_ECO_SOURCE)
	mkdir -p $(LANE_ECO_SOURCE)
	cp -r rtl $(LANE_ECO_SOURCE)/
	patch -p1 -d $(LANE_ECO_SOURCE) < eco/late_change.patch
	touch $@

$(LANE_ECO_SYNTH)/1_2_yosys.v: $(LANE_ECO_SOURCE)/PATCHED
	$(MAKE) --no-print-directory lane_synth LANE_BUILD=$(LANE_ECO_BUILD)/synth \
	  LANE_VERILOG='$(LANE_ECO_VERILOG)'

# ============================================================================
# Change on the routed lane
# ============================================================================

# The lane's final database is copied in, so that the flow's steps find
# every input in the stage's own results
$(LANE_ECO_RESULTS)/eco_start.odb: $(LANE_ECO_FROM)/6_final.odb
	mkdir -p $(LANE_ECO_RESULTS)
	cp $(LANE_ECO_FROM)/6_final.sdc $(LANE_ECO_RESULTS)/eco_start.sdc
	cp $< $@

$(LANE_ECO_RESULTS)/eco_patch.tcl: $(LANE_ECO_FROM)/1_2_yosys.v $(LANE_ECO_SYNTH)/1_2_yosys.v \
  flow/lane_eco/patch.py
	mkdir -p $(LANE_ECO_RESULTS) $(LANE_ECO_REPORTS)
	python3 flow/lane_eco/patch.py --frozen $(LANE_ECO_FROM)/1_2_yosys.v \
	  --patched $(LANE_ECO_SYNTH)/1_2_yosys.v --liberty $(LANE_ECO_LIBERTY) \
	  --output $@ | tee $(LANE_ECO_REPORTS)/eco_patch.txt

$(LANE_ECO_RESULTS)/6_1_eco.odb: $(LANE_ECO_RESULTS)/eco_start.odb $(LANE_ECO_RESULTS)/eco_patch.tcl \
  $(LANE_ECO_REPORTS)/eco_start_loops.txt $(LANE_VIEWS)/READY_ROUTED flow/lane_eco/eco.tcl \
  flow/lane_eco/edge_nets.py flow/lib/eco.tcl flow/lane/eco.tcl
	$(call LANE_ECO_RUN,$(CURDIR)/flow/lane_eco/eco.tcl,6_eco) \
	  ECO_PATCH=$(LANE_ECO_RESULTS)/eco_patch.tcl ECO_FULL_ROUTE=$(LANE_ECO_FULL_ROUTE) \
	  ECO_CHANGE_SETUP_MARGIN=$(LANE_ECO_SETUP_MARGIN) ECO_KEEP_GUIDES=$(LANE_ECO_KEEP_GUIDES) \
	  ECO_DRT_END_ITER=$(LANE_ECO_DRT_END_ITER) ECO_KEEP_OUT_LEF=$(LANE_VIEWS)/sdm_lane.lef

# A repair of slew, capacitance and setup on the routed change's own
# extraction, with the clock tree and the lane's port cones held, then a
# route (flow/lane_eco/fix_repair.tcl gives the reason)
LANE_ECO_FIX_SETUP_MARGIN ?= 15
LANE_ECO_FIX_FREE_PORTS   ?= scan_en test_mode
# Every net is routed again on its guides: the route of the changed nets
# alone stopped on scan enable pins without access points and grew its
# markers (lane ECO 10 and 12, runs/lane_eco_5.rst)
LANE_ECO_FIX_FULL_ROUTE   ?= 1
# The route runs to the router's own last iteration. Ended at the 25th, the
# clean run's route left two markers that it had held since its 20th, and
# their nets routed again alone in a session of their own stood at 362 to
# 435 markers (M1 and M2 spacing) for three iterations, with the fillers
# in place and without them (runs/clean_signoff_2.rst, section 7)
LANE_ECO_FIX_DRT_END_ITER ?= 64

$(LANE_ECO_RESULTS)/6_fix_prep.odb: $(LANE_ECO_RESULTS)/6_1_eco.odb $(LANE_ECO_REPORTS)/6_1_eco_loops.txt \
  flow/lane_eco/fix_repair.tcl flow/lib/eco.tcl flow/lane/eco.tcl
	$(call LANE_ECO_RUN,$(CURDIR)/flow/lane_eco/fix_repair.tcl,6_fix_repair) \
	  ECO_INPUT=6_1_eco.odb ECO_INPUT_SDC=6_1_eco.sdc ECO_SPEF=$(LANE_ECO_RESULTS)/6_1_eco_slow.spef \
	  ECO_FIX_FREE_PORTS='$(LANE_ECO_FIX_FREE_PORTS)' ECO_FIX_SETUP_MARGIN=$(LANE_ECO_FIX_SETUP_MARGIN) \
	  ECO_NETS=$(LANE_ECO_RESULTS)/6_fix.nets ECO_OUTPUT=6_fix_prep.odb

$(LANE_ECO_RESULTS)/6_fix.odb: $(LANE_ECO_RESULTS)/6_fix_prep.odb $(LANE_VIEWS)/READY_ROUTED \
  flow/lane_eco/fix_route.tcl flow/lane_eco/keepout.tcl flow/lane_eco/edge_nets.py
	$(call LANE_ECO_RUN,$(CURDIR)/flow/lane_eco/fix_route.tcl,6_fix_route) \
	  ECO_INPUT=6_fix_prep.odb ECO_INPUT_SDC=6_1_eco.sdc ECO_NETS=$(LANE_ECO_RESULTS)/6_fix.nets \
	  ECO_OUTPUT=6_fix.odb ECO_KEEP_OUT_LEF=$(LANE_VIEWS)/sdm_lane.lef \
	  ECO_DRT_END_ITER=$(LANE_ECO_FIX_DRT_END_ITER) ECO_FIX_FULL_ROUTE=$(LANE_ECO_FIX_FULL_ROUTE) \
	  ECO_SCRIPTS=$(CURDIR)/flow/lane_eco

# Threshold-voltage swaps on the routed change's own extraction, made
# with every wire kept (flow/lane_eco/fix_swap.tcl gives the reason): the
# second route moves the frozen nets' wires again (lane ECO 11 read
# -17.5 ps at SS after it), and a route of the swapped nets alone did not
# converge (lane ECO 12)
LANE_ECO_SWAP_SETUP_MARGIN ?= 20

$(LANE_ECO_RESULTS)/6_swap.nets.swaps: $(LANE_ECO_RESULTS)/6_fix.odb $(LANE_ECO_REPORTS)/6_fix_loops.txt \
  flow/lane_eco/fix_repair.tcl
	$(call LANE_ECO_RUN,$(CURDIR)/flow/lane_eco/fix_repair.tcl,6_swap_repair) \
	  ECO_INPUT=6_fix.odb ECO_INPUT_SDC=6_fix.sdc ECO_SPEF=$(LANE_ECO_RESULTS)/6_fix_slow.spef \
	  ECO_FIX_FREE_PORTS='$(LANE_ECO_FIX_FREE_PORTS)' ECO_FIX_SETUP_MARGIN=$(LANE_ECO_SWAP_SETUP_MARGIN) \
	  ECO_FIX_SWAP_ONLY=1 ECO_NETS=$(LANE_ECO_RESULTS)/6_swap.nets

$(LANE_ECO_RESULTS)/6_1_fill.odb: $(LANE_ECO_RESULTS)/6_fix.odb $(LANE_ECO_RESULTS)/6_swap.nets.swaps \
  flow/lane_eco/fix_swap.tcl
	$(call LANE_ECO_RUN,$(CURDIR)/flow/lane_eco/fix_swap.tcl,6_swap) \
	  ECO_INPUT=6_fix.odb ECO_INPUT_SDC=6_fix.sdc ECO_SWAPS=$(LANE_ECO_RESULTS)/6_swap.nets.swaps \
	  ECO_OUTPUT=6_1_fill.odb

# The stock final step writes the database, DEF, netlist and SPEF
$(LANE_ECO_RESULTS)/6_final.odb: $(LANE_ECO_RESULTS)/6_1_fill.odb
	$(LANE_ECO_ORFS) do-6_report
	cp $(LANE_ECO_RESULTS)/6_1_fill.sdc $(LANE_ECO_RESULTS)/6_final.sdc

$(LANE_ECO_RESULTS)/6_final.gds: $(LANE_ECO_RESULTS)/6_final.odb
	$(LANE_ECO_ORFS) do-gds GDS_ALLOW_EMPTY='fake.*'

# ============================================================================
# Loops and views
# ============================================================================

$(LANE_ECO_REPORTS)/%_loops.txt: $(LANE_ECO_RESULTS)/%.odb flow/lane_eco/timing.tcl
	$(call LANE_ECO_RUN,$(CURDIR)/flow/lane_eco/timing.tcl,$*_loops) TIMING_STAGE=$*

# One corner a session, as for the lane's own views
$(LANE_ECO_VIEWS)/READY: $(LANE_ECO_RESULTS)/6_final.odb flow/lane/abstract.tcl constraints/sdm_lane_func.sdc
	mkdir -p $(LANE_ECO_VIEWS)
	$(foreach corner,fast typical slow,$(call LANE_ECO_RUN,$(CURDIR)/flow/lane/abstract.tcl,7_abstract_$(corner)) \
	  CORNERS=$(corner) VIEW_STAGE=6_final LANE_VIEWS=$(LANE_ECO_VIEWS) &&) true
	date -u +%Y-%m-%dT%H:%M:%SZ > $@

# The release of the finished changed lane, for a later build's
# LANE_ECO_RELEASE=1
.PHONY: lane_eco_release
lane_eco_release: $(LANE_ECO_RESULTS)/6_final.gds lane_eco_loops $(LANE_ECO_VIEWS)/READY \
  $(LANE_ECO_REPORTS)/6_eco_cells.txt
	scripts/release.sh lane_eco pack $(LANE_ECO_BUILD) $(LANE_ECO_RELEASE_DIR)

endif

# An unfinished changed lane, packed where its chain stopped, as for the
# top (flow/top.mk): 'make lane_eco_resume_pack RESUME_DB=<newest finished
# database> RESUME_FILES=<further results>' packs it into
# handoff/sdm_lane_eco/resume (scripts/release.sh lane_eco_resume), and
# 'make lane_eco_resume' unpacks it with the dates as built and makes the
# rest of the chain and the views, with the database marked old.
LANE_ECO_RESUME_DIR := $(CURDIR)/handoff/sdm_lane_eco/resume
LANE_ECO_RESUME_DB   = $(shell awk '$$1 == "resume_db" {print $$2}' $(LANE_ECO_RESUME_DIR)/release.txt)
LANE_ECO_RESUME_OLD  = $(shell awk '$$1 == "resume_old" {$$1 = ""; print}' $(LANE_ECO_RESUME_DIR)/release.txt)

.PHONY: lane_eco_resume_pack lane_eco_resume
lane_eco_resume_pack:
	test -n "$(RESUME_DB)" && test -f $(LANE_ECO_RESULTS)/$(RESUME_DB)
	RESUME_DB='$(RESUME_DB)' RESUME_FILES='$(RESUME_FILES)' RESUME_OLD='$(RESUME_OLD)' \
	  scripts/release.sh lane_eco_resume pack $(LANE_ECO_BUILD) $(LANE_ECO_RESUME_DIR)

lane_eco_resume:
	test -n "$(LANE_ECO_RESUME_DB)"
	test -f $(LANE_ECO_RESULTS)/$(LANE_ECO_RESUME_DB) || \
	  scripts/release.sh lane_eco_resume restore $(LANE_ECO_BUILD) $(LANE_ECO_RESUME_DIR)
	$(MAKE) --no-print-directory lane_eco lane_eco_views LANE_RELEASE=1 \
	  $(foreach db,$(LANE_ECO_RESUME_DB) $(LANE_ECO_RESUME_OLD),-o $(LANE_ECO_RESULTS)/$(db))

lane_eco_clean:
	rm -rf $(LANE_ECO_BUILD)/results $(LANE_ECO_BUILD)/logs $(LANE_ECO_BUILD)/reports \
	  $(LANE_ECO_BUILD)/objects $(LANE_ECO_VIEWS)

# Every cell that the change adds, removes, moves or resizes, with its
# reason, in one committed list (flow/lane_eco/cell_list.py)
.PHONY: lane_eco_cells
lane_eco_cells: $(LANE_ECO_RESULTS)/6_final.odb
	python3 flow/lane_eco/cell_list.py $(LANE_ECO_REPORTS)/6_eco_cells.txt $(LANE_ECO_RESULTS)/6_fix.nets.cells \
	  $(LANE_ECO_RESULTS)/6_swap.nets.swaps $(LANE_ECO_RESULTS)/6_final.v runs/lane_eco_cells.txt
