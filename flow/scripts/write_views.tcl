# Abstract and timing view of the placed sector, one corner per session

# write_timing_model counts the clock port's driving cell into every arc, so
# the view is made from a copy of the constraints without set_driving_cell.
set sdc_in [open $::env(RESULTS_DIR)/3_place.sdc]
set sdc_out [open $::env(RESULTS_DIR)/3_place_views.sdc w]
foreach line [split [read $sdc_in] "\n"] {
  if { ![string match set_driving_cell* [string trim $line]] } {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place_views.sdc

# The model takes its clock arcs from the clock network as it stands, and
# before the tree one gate drives thousands of flops: scan outputs got 47 ns
# and core_clk a 100 ns pulse width. A tree built in this session alone,
# and never saved, stands in for the real one.
clock_tree_synthesis
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The model carries no source latency; the top's tree balances the sectors
set_clock_latency -source 0 [all_clocks]

set corner $::env(LAYOUT_VIEW_CORNER)
file mkdir $::env(LAYOUT_VIEWS)
write_timing_model -library_name topo_sector_$corner $::env(LAYOUT_VIEWS)/topo_sector_$corner.lib
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(LAYOUT_VIEWS)/topo_sector.lef
}
