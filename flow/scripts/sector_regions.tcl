# Root clock gate beside the core_clk pin, so that the ungated branch and
# the gated tree both start at the pin

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set pin [[$block findBTerm core_clk] getBBox]
set gate [$block findInst u_clock.u_gate.u_icg]
if { $gate == "NULL" } {
  utl::error FLW 161 "no root clock gate u_clock.u_gate.u_icg"
}

set pin_x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
set half_width [expr { round(4.0 * $dbu) }]
set depth [expr { round(5.4 * $dbu) }]
if { [$pin yMin] > ([$core yMin] + [$core yMax]) / 2 } {
  set y_low [expr { [$core yMax] - $depth }]
  set y_high [$core yMax]
} else {
  set y_low [$core yMin]
  set y_high [expr { [$core yMin] + $depth }]
}

set region [odb::dbRegion_create $block root_gate]
odb::dbBox_create $region [expr { $pin_x - $half_width }] $y_low [expr { $pin_x + $half_width }] $y_high
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region root_gate]
$group addInst $gate
puts "Root clock gate held within 8 x 5.4 um of the core_clk pin"
