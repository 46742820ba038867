# ============================================================================
# Makefile : Okanagan-SDM implementation flow
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4

# DFFHQx4 has no scan twin, so synthesis must never pick it. The platform
# sets this list itself, so it is passed on ORFS's command line.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*

export FLOW_HOME

# Repair rounds on the routed wires
ECO_ROUNDS   = 3

# The rounds route the whole level again. Routing only the changed nets
# stopped on pins of untouched nets (DRT-1231) and stalled at about 350
# violations on both levels.
export ECO_FULL_ROUTE = 1

ECO_SCRIPTS  = flow/lib/eco.tcl flow/lib/eco_extract.tcl flow/lib/eco_repair.tcl \
  flow/lib/eco_route.tcl flow/lib/eco_rounds.sh

.DEFAULT_GOAL := lane_place

# make compares dates, and a checkout laid anew dates every file afresh.
# scripts/restamp.py gives each tracked file back the date it had when its
# present content was first seen in this build folder, so a kept build
# folder reruns only the stages whose inputs' content changed.
ifeq ($(MAKELEVEL),0)
$(info $(shell python3 scripts/restamp.py build/restamp.tsv .))
endif

# A stage whose checks fail must not leave its database looking finished.
.DELETE_ON_ERROR:

# A build from the changed lane's or the top's committed release stands on
# the lane's release
ifneq ($(LANE_ECO_RELEASE)$(TOP_RELEASE),)
LANE_RELEASE ?= 1
endif

include flow/lane.mk
include flow/lane_eco.mk
include flow/top.mk
include flow/top_eco.mk
include flow/handoff.mk
include flow/checks.mk
include flow/signoff.mk
-include flow/ci.mk
-include flow/eco.mk
