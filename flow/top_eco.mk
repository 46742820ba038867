# ============================================================================
# top_eco.mk : sdm_top on the changed lane
# ============================================================================

TOP_ECO_BUILD    ?= $(CURDIR)/build/sdm_top_eco
TOP_ECO_RESULTS  := $(TOP_ECO_BUILD)/results/asap7/sdm_top/base
TOP_ECO_LANE_GDS := $(LANE_ECO_RESULTS)/6_final.gds

# The top's own layout does not change, so its final files are taken over
# as they are. Its database is read again on the changed lane's LEF
# (flow/top/relink.py), and the GDS is streamed again.
TOP_ECO_FINAL = $(addprefix $(TOP_ECO_RESULTS)/6_final.,def v sdc spef)

.PHONY: top_eco top_eco_clean flat_timing_eco

top_eco: $(TOP_ECO_RESULTS)/6_final.gds

# ============================================================================
# Final files of the top
# ============================================================================

$(TOP_ECO_FINAL): $(TOP_ECO_RESULTS)/%: $(TOP_RESULTS)/%
	mkdir -p $(TOP_ECO_RESULTS)
	cp $< $@

$(TOP_ECO_RESULTS)/6_final.odb: $(TOP_RESULTS)/6_final.odb $(LANE_ECO_VIEWS)/READY flow/top/relink.py
	mkdir -p $(TOP_ECO_RESULTS)
	openroad -python -exit flow/top/relink.py $< $@ $(LANE_ECO_VIEWS)/sdm_lane.lef

# ============================================================================
# GDS with the changed lane
# ============================================================================

# The top flow's own GDS step on the copied DEF, with the changed lane's
# abstract and layout in place of the frozen lane's
$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_ECO_RESULTS)/6_final.odb $(TOP_ECO_FINAL) $(TOP_ECO_LANE_GDS)
	mkdir -p $(TOP_ECO_BUILD)/logs/asap7/sdm_top/base
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) \
	  WORK_HOME=$(abspath $(TOP_ECO_BUILD)) LANE_VIEWS=$(abspath $(LANE_ECO_VIEWS)) \
	  ADDITIONAL_GDS=$(abspath $(TOP_ECO_LANE_GDS)) GDS_ALLOW_EMPTY='fake.*' do-gds

# ============================================================================
# Flat timing
# ============================================================================

# The script of make flat_timing, with the changed lane in all eight places
FLAT_ECO_DIR ?= $(TOP_ECO_BUILD)/flat_timing

flat_timing_eco: $(TOP_ECO_RESULTS)/6_final.v $(TOP_ECO_RESULTS)/6_final.spef
	$(MAKE) --no-print-directory flat_timing FLAT_DIR=$(FLAT_ECO_DIR) \
	  FLAT_TOP_NETLIST=$(TOP_ECO_RESULTS)/6_final.v FLAT_TOP_SPEF=$(TOP_ECO_RESULTS)/6_final.spef \
	  FLAT_LANE_NETLIST=$(LANE_ECO_RESULTS)/6_final.v FLAT_LANE_SPEF=$(LANE_ECO_RESULTS)/6_final.spef

top_eco_clean:
	rm -rf $(TOP_ECO_BUILD)/results $(TOP_ECO_BUILD)/logs $(TOP_ECO_BUILD)/reports \
	  $(TOP_ECO_BUILD)/objects $(FLAT_ECO_DIR)
