# ============================================================================
# connect.tcl : supplies for cells added after the grid
# ============================================================================

# Repair on the global routes adds buffers, and filler placement after the
# repair on the routed wires adds fill and decap, that the stock steps never
# join to the supplies. The stage's database is written again once they are.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(CONNECT_STAGE)
load_design $stage.odb 5_1_grt.sdc

global_connect

orfs_write_db $::env(RESULTS_DIR)/$stage.odb
