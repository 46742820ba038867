# ============================================================================
# route.tcl : sdm_top routing layers and capacity
# ============================================================================

# Top signals stay on M2 to M7 and clocks on M4 to M7. M8 and M9 carry the
# power mesh only.
set_routing_layers -signal M2-M7 -clock M4-M7

# The platform reserves a quarter of every layer. At that setting the global
# route put the spine buses on M2 and left it at 80 to 90% of its tracks in
# the east half of the spine, where the detailed router then found no room
# to reach the cells' M1 pins (M2 end-of-line and short markers). M2 and M3
# are therefore held back for pin access, and the long buses move to M4 and
# M6.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.35

# At 0.25 on M4 the incremental route after repair stopped one track over in
# a horizontal gcell of the spine under lane 3 (GRT-0116). The incremental
# route has no congestion iterations of its own, so M4 is given a little
# more of its tracks.
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10
