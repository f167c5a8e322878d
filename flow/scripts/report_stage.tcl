# Slow-corner timing and size of a saved stage
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(LAYOUT_STAGE)
set sdc [expr { [file exists $::env(RESULTS_DIR)/$stage.sdc] ? "$stage.sdc" : "2_floorplan.sdc" }]
load_design $stage.odb $sdc

# Placement estimates up to the tree, the global routes after it, and
# extraction once routed
if { [string match 5_1* $stage] } {
  estimate_parasitics -global_routing
} elseif { [regexp {^(5_[23]|5_route|6_)} $stage] } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  # Timing sees the extraction only once it is read back
  write_spef $::env(RESULTS_DIR)/${stage}_report.spef
  read_spef $::env(RESULTS_DIR)/${stage}_report.spef
} else {
  estimate_parasitics -placement
}

set report [open $::env(REPORTS_DIR)/$stage.timing.txt w]
foreach clock {core_clk link_clk} {
  set worst ""
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if { $worst == "" || $slack < $worst } { set worst $slack }
    if { $slack < 0 } {
      set total [expr { $total + $slack }]
      incr failing
    }
  }
  if { $worst == "" } {
    puts $report "$clock no paths"
  } else {
    puts $report [format "%s worst_slack_ps %.1f tns_ps %.1f failing %d" $clock $worst $total $failing]
  }
}
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts $report [format "hold worst_slack_ps %.1f" $hold]

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_area [expr { [$core dx] * double([$core dy]) / ($dbu * $dbu) }]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { [regexp {^(FILLER|DECAP)} [$master getName]] } {
    continue
  } elseif { [regexp {^TAPCELL} [$master getName]] } {
    set cell_area [expr { $cell_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
    incr cells
    if { [string match *_SL [$master getName]] } {
      incr slvt
    }
  }
}
puts $report [format "cells %d cell_area_um2 %.1f macro_area_um2 %.1f core_um2 %.1f utilization_pct %.1f" \
  $cells $cell_area $macro_area $core_area [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]]
puts $report [format "slvt_cells %d slvt_pct %.1f" $slvt [expr { 100.0 * $slvt / max(1, $cells) }]]
puts $report [format "die_um %.3f x %.3f core_um %.3f x %.3f" \
  [expr { [[$block getDieArea] dx] / double($dbu) }] [expr { [[$block getDieArea] dy] / double($dbu) }] \
  [expr { [$core dx] / double($dbu) }] [expr { [$core dy] / double($dbu) }]]
close $report

report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 1
report_tns -digits 1
report_wns -digits 1
