# ============================================================================
# picture.tcl : layout picture of the placed or routed top
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

set stage [expr { [info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "3_place" }]
set image [expr { $stage eq "3_place" ? "sdm_top_placed.png" : "sdm_top_routed.png" }]
read_db $::env(RESULTS_DIR)/$stage.odb

# Fill would cover every gap, so the routed picture leaves it out
if { $stage ne "3_place" } {
  remove_fillers
}
set def_file $::env(OBJECTS_DIR)/$stage.def
write_def $def_file

# OpenROAD's offscreen GUI writes no image here, so KLayout draws the DEF.
set lef_files [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
exec klayout -zz -rd def_file=$def_file -rd lef_files=[join $lef_files ,] \
  -rd image=$::env(WORK_HOME)/$image \
  -r [file join [file dirname [info script]] picture.py] >@ stdout 2>@ stderr
utl::report "Layout picture: $::env(WORK_HOME)/$image"
