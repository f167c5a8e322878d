# DEF of a saved stage, for the checks and pictures outside the router
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(LAYOUT_STAGE)
set sdc [expr { [file exists $::env(RESULTS_DIR)/$stage.sdc] ? "$stage.sdc" : "2_floorplan.sdc" }]
load_design $stage.odb $sdc
write_def $::env(RESULTS_DIR)/$stage.def
