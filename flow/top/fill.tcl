# ============================================================================
# fill.tcl : supply connections after fill
# ============================================================================

# The stock fill step writes its database without connecting the fillers,
# and the buffers from the route's repair are off the supplies as well. A
# filler placement in its PRE hook was placed over again by the step itself
# (DPL-0033, 90,990 overlaps), so the database is connected here instead.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc

global_connect

orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
