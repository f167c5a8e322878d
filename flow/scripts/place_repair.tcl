# Setup repair on the legal placement, before the tree
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_5_place_dp.odb 3_place.sdc

# Port buffers beside their pins. Repair moved the top's output buffers up to
# 270 um from their pins, towards the logic that drives them, and the wire
# to the pin then ran through the crowded spine. They are moved next to the
# pin, legalized and held there.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set inset [expr { round(1.0 * $dbu) }]
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$net getSigType] != "SIGNAL" } { continue }
  set iterms [$net getITerms]
  if { [llength $iterms] != 1 } { continue }
  set inst [[lindex $iterms 0] getInst]
  if { ![string match BUF* [[$inst getMaster] getName]] } { continue }
  set box [$bterm getBBox]
  set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset - [[$inst getMaster] getWidth]) }]
  set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset - [[$inst getMaster] getHeight]) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend port_buffers $inst
}
detailed_placement
foreach inst $port_buffers {
  $inst setPlacementStatus FIRM
}
puts "Port buffers held beside their pins: [llength $port_buffers]"
estimate_parasitics -placement

repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1

orfs_write_db $::env(RESULTS_DIR)/3_place.odb
