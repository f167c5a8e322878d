# Macro placement procedures for the sector and the top

# The macro is kept inside the core. place_macro snaps the pins onto tracks,
# which can push a macro flush with the core edge just past it; it then goes
# one step back inside.
proc put_macro { inst x y orientation } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDefUnits]
  set master [$inst getMaster]
  set x [expr { max([$core xMin] / double($dbu), min($x, ([$core xMax] - [$master getWidth]) / double($dbu))) }]
  set y [expr { max([$core yMin] / double($dbu), min($y, ([$core yMax] - [$master getHeight]) / double($dbu))) }]
  for { set try 0 } { $try < 4 } { incr try } {
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set box [$inst getBBox]
    set shift_x [expr { (min(0, [$core xMax] - [$box xMax]) + max(0, [$core xMin] - [$box xMin])) / double($dbu) }]
    set shift_y [expr { (min(0, [$core yMax] - [$box yMax]) + max(0, [$core yMin] - [$box yMin])) / double($dbu) }]
    if { $shift_x == 0 && $shift_y == 0 } {
      break
    }
    set x [expr { $x + $shift_x + ($shift_x < 0 ? -0.02 : ($shift_x > 0 ? 0.02 : 0)) }]
    set y [expr { $y + $shift_y + ($shift_y < 0 ? -0.02 : ($shift_y > 0 ? 0.02 : 0)) }]
  }
  $inst setPlacementStatus FIRM
}

# A keep-out of the row halo on every side
proc add_halo { inst } {
  set dbu [[ord::get_db_block] getDefUnits]
  set x [expr { round($::env(MACRO_ROWS_HALO_X) * $dbu) }]
  set y [expr { round($::env(MACRO_ROWS_HALO_Y) * $dbu) }]
  odb::dbBox_create $inst $x $y $x $y
}
