# ============================================================================
# config.mk : ORFS settings for sdm_top
# ============================================================================

TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR     := $(abspath $(TOP_FLOW_DIR)/../..)
LANE_VIEWS   ?= $(REPO_DIR)/build/sdm_lane/views

# ============================================================================
# Design
# ============================================================================

export PLATFORM        = asap7
export DESIGN_NAME     = sdm_top
export DESIGN_NICKNAME = sdm_top

export VERILOG_FILES = $(REPO_DIR)/rtl/common/sdm_pkg.sv \
                       $(filter-out %/sdm_pkg.sv,$(sort $(wildcard $(REPO_DIR)/rtl/common/*.sv))) \
                       $(sort $(wildcard $(REPO_DIR)/rtl/top/*.sv))
export TOP_FUNC_SDC  = $(REPO_DIR)/constraints/sdm_top_func.sdc
export TOP_SHIFT_SDC = $(REPO_DIR)/constraints/sdm_top_shift.sdc
export SDC_FILE      = $(TOP_FUNC_SDC)
export TOP_RUN_ROWS  = $(WORK_HOME)/run_rows.txt

# ============================================================================
# Lane partition views
# ============================================================================

export ADDITIONAL_LEFS = $(LANE_VIEWS)/sdm_lane.lef
export ADDITIONAL_LIBS = $(LANE_VIEWS)/sdm_lane_slow.lib

# ============================================================================
# Corners
# ============================================================================

export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LANE_VIEWS)/sdm_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_VIEWS)/sdm_lane_fast.lib

# ============================================================================
# Synthesis
# ============================================================================

export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE         :=
export ABC_CLOCK_PERIOD_IN_PS  = 1000

# Every DFFHQN becomes an SDFH scan flop in the first database.
export POST_SYNTH_TCL = $(TOP_FLOW_DIR)/scan.tcl

# ============================================================================
# Floorplan
# ============================================================================

export PRE_FLOORPLAN_TCL   = $(TOP_FLOW_DIR)/setup.tcl
export FOOTPRINT_TCL       = $(TOP_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export PDN_TCL             = $(TOP_FLOW_DIR)/pdn.tcl

export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/edges.tcl
export POST_RESIZE_TCL       = $(TOP_FLOW_DIR)/repair.tcl
export PRE_DETAIL_PLACE_TCL  = $(TOP_FLOW_DIR)/chains.tcl
export SKIP_REPORT_METRICS   = 1

# ============================================================================
# Clock tree
# ============================================================================

export PRE_CTS_TCL            = $(TOP_FLOW_DIR)/clock.tcl
export POST_CTS_TCL           = $(TOP_FLOW_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 10
export LANE_VIEWS

# ============================================================================
# Routing
# ============================================================================

export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/route.tcl

# Margins of the repair on the routed wires (eco.tcl). Top build 5's first
# round, routed whole, went from +0.9 to -19.2 ps of setup on wires it never
# judged. Slew margin in percent.
export ECO_SETUP_MARGIN     = 25
export ECO_HOLD_MARGIN      = 15
export ECO_SLEW_MARGIN      = 15

# Setup slack that hold buffers may not cross. The report inputs' capture
# registers clock about 69 ps after their input delay's reference register
# at FF (derating, no common-path credit on a reference pin), so their hold
# buffers need 25 to 40 ps of their 25 to 34 ps of setup slack at SS; these
# paths are short and local, so the reroute moves them little.
export ECO_HOLD_SETUP_MARGIN = 8

# Buffer put ahead of a hold endpoint that the repair left
export ECO_HOLD_BUFFER      = BUFx2_ASAP7_75t_R

# Leaves whose register clock pins read more than ECO_LEAF_SLEW at the slow
# corner (ps) give their registers farther than ECO_LEAF_REACH (um) a buffer
# of their own
export ECO_LEAF_SLEW        = 60
export ECO_LEAF_REACH       = 8

# The report inputs' round (flow/top/report_inputs.tcl, make
# top_report_round). The capture leaf hangs from the column's tree net
# ahead of the report branch's own delay cells, through RVT BUFx2 delay cells: a
# path whose slow-to-fast ratio (about 2.3 a cell) is above that of the
# input delay's reference, so that the capture clock moves 28 to 33 ps
# earlier at FF but only 27 to 33 ps at SS (derated), which keeps the
# capture registers about 32 ps from the port registers' mean at SS (limit
# 50). Judged on top build 9's wires, before any hold buffer, this leaves
# the rpt_valid legs 77.7 ps of setup for -10.7 ps of hold, against 70.5
# and -20.1 ps with a leaf one tree level up (runs/top_route_10.rst).
# Targets are the flow's reading; sign-off read the report inputs 8.5 ps
# worse in setup and 5.5 ps worse in hold on top build 9, because each
# corner's run picks its own reference register.
# Top build 10 placed four delay cells and top build 11 bypassed the first
# of them, so the top of record's leaf hangs behind three; make top_final
# places three at once. The tap is found on the registers' clock path (on
# top builds 9 and 11 that reads clkbuf_1_1_0_clock_column_3).
export REPORT_CAPTURE_PARENT = auto
export REPORT_CAPTURE_DELAY  = BUFx2_ASAP7_75t_R:3
# Top build 10 placed them at the tap, where the last one drove the long
# wire to the leaf and the routed capture clock came about 84 ps (SS)
# later than the estimate the legs were mended on; make top_final puts
# them at the leaf, so that the tap's BUFx12f drives that wire.
export REPORT_CAPTURE_DELAY_AT = leaf
export REPORT_CAPTURE_CELL   = BUFx12f_ASAP7_75t_L
export REPORT_HOLD_TARGET    = 14
export REPORT_SETUP_TARGET   = 14
export REPORT_HOLD_BUFFER    = BUFx2_ASAP7_75t_SL
# In-place delay of one such buffer (ps), as the passes on top build 9 read
export REPORT_BUFFER_FAST    = 7.5
export REPORT_BUFFER_SLOW    = 16
# The split of rpt_valid's loads read no better in the flow's estimate
# (setup 53.3 to 40.4 ps on the rpt_valid legs, hold -7.5 to -2.2 ps, with
# a leaf one level up), so it is off
export REPORT_VALID_DRIVER   = u_report_buffer/place14849/Y
export REPORT_VALID_GROUPS   = 0
export REPORT_VALID_CELL     = BUFx6f_ASAP7_75t_SL


# ============================================================================
# Final database and GDS
# ============================================================================

export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final.tcl
export ADDITIONAL_GDS       = $(REPO_DIR)/build/sdm_lane/results/asap7/sdm_lane/base/6_final.gds

# The register files inside the lanes have no layout of their own
export GDS_ALLOW_EMPTY      = fake.*
