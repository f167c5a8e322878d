# Sector pins: link edge north, spine edge south

proc bus_bits { name width } {
  set bits {}
  for { set i 0 } { $i < $width } { incr i } {
    lappend bits "${name}\[$i\]"
  }
  return $bits
}

# Pins stand on every eighth M5 track, from the west end of a group
proc place_pin_row { names x_start y } {
  set pitch 0.384
  set x $x_start
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x $y] \
      -pin_size {0.024 0.192} -force_to_die_boundary
    set x [expr { $x + $pitch }]
  }
  return $x
}

proc on_m5_track { x } {
  return [expr { 0.012 + 0.048 * round(($x - 0.012) / 0.048) }]
}

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDefUnits]
set die_lx [expr { [$die xMin] / double($dbu) }]
set die_ux [expr { [$die xMax] / double($dbu) }]
set die_ly [expr { [$die yMin] / double($dbu) }]
set die_uy [expr { [$die yMax] / double($dbu) }]
set center_x [expr { ($die_lx + $die_ux) / 2.0 }]

# The FIFO pair is placed back to back at the middle of the link edge, so the
# link pins stay clear of it and land beside the FIFO pins on either side.
set fifo_width 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] && [string match *fifo* [$inst getName]] } {
    set fifo_width [expr { max($fifo_width, [$master getWidth] / double($dbu)) }]
  }
}
if { $fifo_width == 0.0 } {
  utl::error FLW 101 "no FIFO macro found for the link pins"
}
set clearance [expr { $fifo_width + $::env(MACRO_ROWS_HALO_X) + 1.0 }]

# Link edge, low word west of the FIFO pair and high word east of it
set link_west [concat [bus_bits link_data 64] link_valid link_rst_n link_clk]
set link_east [lrange [bus_bits link_data 128] 64 end]
set west_start [on_m5_track [expr { $center_x - $clearance - 0.384 * [llength $link_west] }]]
set east_start [on_m5_track [expr { $center_x + $clearance }]]
place_pin_row $link_west $west_start $die_uy
place_pin_row $link_east $east_start $die_uy

# Spine edge, core_clk near the middle beside the root clock gate
set spine [concat \
  [bus_bits scan_in 8] scan_en \
  cfg_dn_valid cfg_dn_ready [bus_bits cfg_dn_data 27] \
  cfg_up_valid cfg_up_ready [bus_bits cfg_up_data 31] \
  core_clk core_rst_n \
  cand_valid cand_ready [bus_bits cand_data 67] \
  event_start [bus_bits event_id 10] sector_idle [bus_bits sector_id 3] \
  [bus_bits scan_out 8]]
set clock_index [lsearch -exact $spine core_clk]
set spine_start [on_m5_track [expr { $center_x - 0.384 * $clock_index }]]
place_pin_row $spine $spine_start $die_ly

# Every port must have a place
foreach bterm [$block getBTerms] {
  if { [$bterm getFirstPinPlacementStatus] == "NONE" } {
    utl::error FLW 102 "port [$bterm getName] has no pin"
  }
}
