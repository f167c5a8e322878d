# Abstract and timing view of a routed level, one corner per session

# write_timing_model counts the clock port's driving cell into every arc, so
# the view is made from a copy of the constraints without set_driving_cell.
# Both modes hold scan_en constant, which left it without an arc in the
# view; the copy leaves it free, so that the chip can time it.
set sdc_in [open $::env(RESULTS_DIR)/6_final.sdc]
set sdc_out [open $::env(RESULTS_DIR)/6_final_views.sdc w]
foreach line [split [read $sdc_in] "\n"] {
  set command [string trim $line]
  if { ![string match set_driving_cell* $command] && ![string match "set_case_analysis *scan_en*" $command] } {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final_views.sdc
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
# Timing sees the extraction only once it is read back
write_spef $::env(RESULTS_DIR)/6_final_views.spef
read_spef $::env(RESULTS_DIR)/6_final_views.spef

# The model carries no source latency; the top's tree balances the sectors
set_clock_latency -source 0 [all_clocks]

set corner $::env(LAYOUT_VIEW_CORNER)
set name $::env(DESIGN_NAME)
set folder $::env(LAYOUT_VIEW_OUT)
file mkdir $folder
write_timing_model -library_name ${name}_$corner $folder/${name}_$corner.lib
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $folder/$name.lef
}
