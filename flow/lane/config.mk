# ============================================================================
# config.mk : ORFS settings for sdm_lane
# ============================================================================

LANE_FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR      := $(abspath $(LANE_FLOW_DIR)/../..)

# ============================================================================
# Design
# ============================================================================

export PLATFORM        = asap7
export DESIGN_NAME     = sdm_lane
export DESIGN_NICKNAME = sdm_lane

LANE_VERILOG ?= $(REPO_DIR)/rtl/common/sdm_pkg.sv \
                $(filter-out %/sdm_pkg.sv,$(sort $(wildcard $(REPO_DIR)/rtl/common/*.sv))) \
                $(sort $(wildcard $(REPO_DIR)/rtl/lane/*.sv))

export VERILOG_FILES  = $(LANE_VERILOG)
export LANE_FUNC_SDC  = $(REPO_DIR)/constraints/sdm_lane_func.sdc
export LANE_SHIFT_SDC = $(REPO_DIR)/constraints/sdm_lane_shift.sdc
export SDC_FILE       = $(LANE_FUNC_SDC)

# ============================================================================
# Memories
# ============================================================================

# The register files are black boxes from their LEF and Liberty. The kit's
# Verilog models of them have the wrong ports and are never read.
LANE_MACROS = fakeregfile_32x46 fakeregfile_128x64

export ADDITIONAL_LEFS = $(foreach macro,$(LANE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(LANE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# ============================================================================
# Corners
# ============================================================================

# Synthesis maps at the slow corner. Later stages load both corners.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Only the lane's typical timing view is written at this corner
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ============================================================================
# Synthesis
# ============================================================================

# The stock adder map and ABC pre-pass leave the multipliers too slow at SS.
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE        :=
export ABC_AREA               = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000

# ============================================================================
# Floorplan
# ============================================================================

export LANE_UTILIZATION  = 52
export LANE_ASPECT_RATIO = 1.554

# Halo around each macro, in um. Rows inside it are removed.
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

export PDN_TCL           = $(LANE_FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = $(LANE_FLOW_DIR)/stitch.tcl
export POST_RESIZE_TCL       = $(LANE_FLOW_DIR)/repair.tcl
export SKIP_REPORT_METRICS   = 1

# ============================================================================
# Clock tree
# ============================================================================

# Port budgets follow the tree, so timing repair waits for the SDC to be read
# again once the tree exists.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(LANE_FLOW_DIR)/tree.tcl
export POST_CTS_TCL           = $(LANE_FLOW_DIR)/clock.tcl

# Hold is repaired at both corners with 15 ps in hand. Flat timing reads
# hold inside a block 4 to 6 ps worse than the block alone, and the flow's
# estimate has differed from sign-off's by a few ps more.
export HOLD_SLACK_MARGIN      = 15

# ============================================================================
# Repair on the routed lane
# ============================================================================

# Margins of the repair on the extracted wires. A round that is routed whole
# moves slack on wires it never judged: lane build 5's first round went from
# +6.2 to -11.9 ps of setup and from +8 to -2.5 ps of hold at its next
# extraction. Slew margin in percent.
export ECO_SETUP_MARGIN       = 25
export ECO_HOLD_MARGIN        = 15
export ECO_SLEW_MARGIN        = 15

# Buffer put ahead of a hold endpoint that the repair left
export ECO_HOLD_BUFFER        = BUFx2_ASAP7_75t_R

# Leaf clock buffers farther than this from their registers, in um, are
# moved back to them in the first round
export ECO_LEAF_DISTANCE      = 8

# Leaves whose register clock pins read more than this at the slow corner
# (ps) give their registers farther than ECO_LEAF_REACH (um) a buffer of
# their own
export ECO_LEAF_SLEW          = 60
export ECO_LEAF_REACH         = 8

# Slice 1's rank 8 clock gate, whose 160 registers include largest[*], sits
# about 93 ps ahead of rank 7's at SS (217 against 310 ps), and its largest[*]
# inputs from rank 7 missed setup by 14.9 ps after the second round of lane
# build 6. Two BUFx2 ahead of the gate's clock pin move its registers 46 ps
# later (largest[17] to +31.4 ps), and their outputs keep about 38 ps.
export ECO_GATE_DELAY         = g_slice[1].u_slice.u_metric.g_rank_gate[8].u_gate.u_icg/CLK:2

# ============================================================================
# Checks
# ============================================================================

export LANE_RUN_ROWS = $(WORK_HOME)/run_rows.txt
