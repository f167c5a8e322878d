# Top pins: each sector's link ports straight over its link pins, outputs
# on the east edge of the spine, clocks in the middle channel

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_lx [expr { [$die xMin] / double($dbu) }]
set die_ux [expr { [$die xMax] / double($dbu) }]
set die_ly [expr { [$die yMin] / double($dbu) }]
set die_uy [expr { [$die yMax] / double($dbu) }]

proc bus_bits { name width } {
  set bits {}
  for { set i 0 } { $i < $width } { incr i } {
    lappend bits "${name}\[$i\]"
  }
  return $bits
}

proc pin_at { name layer x y } {
  place_pin -pin_name $name -layer $layer -location [list $x $y] \
    -pin_size [expr { $layer == "M5" ? {0.024 0.192} : {0.192 0.024} }] -force_to_die_boundary
}

# Link ports over the sector pins, on the same M5 track
for { set number 0 } { $number < 8 } { incr number } {
  set inst [$block findInst u_sector$number]
  set y [expr { $number < 4 ? $die_uy : $die_ly }]
  foreach pin [concat link_valid [bus_bits link_data 128]] {
    set box [[$inst findITerm $pin] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
    pin_at [regsub {^link_} $pin link${number}_] M5 $x $y
  }
}

# The spine lies between the rows
set north_row [[$block findInst u_sector0] getBBox]
set south_row [[$block findInst u_sector4] getBBox]
set spine_ly [expr { [$south_row yMax] / double($dbu) }]
set spine_uy [expr { [$north_row yMin] / double($dbu) }]
set spine_middle [expr { ($spine_ly + $spine_uy) / 2.0 }]

# Outputs at the east end of the spine, beside the formatter
set outputs [concat out_valid [bus_bits out_data 66]]
set y [expr { $spine_middle - 0.096 * [llength $outputs] }]
foreach name $outputs {
  pin_at $name M4 $die_ux $y
  set y [expr { $y + 0.192 }]
}

# Resets, beam sync and scan at the west end of the spine, where the
# chains leave sector 4 and enter sector 0
set west [concat core_rst_n beam_sync scan_en [bus_bits scan_in 8] [bus_bits scan_out 8]]
set y [expr { $spine_middle - 0.096 * [llength $west] }]
foreach name $west {
  pin_at $name M4 $die_lx $y
  set y [expr { $y + 0.192 }]
}

# Both clocks enter in the channel between columns 1 and 2, the middle of
# the die, so their trees start at equal distance from every sector. core_clk
# comes down from the north edge and link_clk with link_rst_n up from the
# south, so the two trunks do not share the channel's mouth.
set east_of_1 [expr { [[[$block findInst u_sector1] getBBox] xMax] / double($dbu) }]
set west_of_2 [expr { [[[$block findInst u_sector2] getBBox] xMin] / double($dbu) }]
set channel_middle [expr { ($east_of_1 + $west_of_2) / 2.0 }]
pin_at core_clk M5 $channel_middle $die_uy
pin_at link_clk M5 $channel_middle $die_ly
pin_at link_rst_n M5 [expr { $channel_middle + 0.384 }] $die_ly

foreach bterm [$block getBTerms] {
  if { [$bterm getFirstPinPlacementStatus] == "NONE" } {
    utl::error FLW 142 "port [$bterm getName] has no pin"
  }
}
