# ============================================================================
# stitch.tcl : fences, scan chains and spares after global placement
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

# Accumulator fences, ahead of the chains that follow placement
source [file join [file dirname [info script]] fence.tcl]

# The lane has no synchroniser, but the rule holds for any that is added
stitch_scan_chains {scan_in[0] scan_in[1]} {scan_out[0] scan_out[1]} \
  $::lane_scan_buffer $::lane_scan_strip_width {*u_sync*stage*0*} \
  $::env(RESULTS_DIR)/3_3_scan_chains.txt

# Spare gates for the late change
source [file join [file dirname [info script]] spares.tcl]

global_connect
