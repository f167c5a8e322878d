# Sectors in two rows of four along the spine, north row 0 to 3 and south
# row 4 to 7 from west to east. The south row is mirrored about the x axis,
# so every link edge faces the die edge and every spine edge the spine. A
# strip of rows between each row and the die edge holds link_clk buffers.

source [file join [file dirname [info script]] macro_util.tcl]

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_lx [expr { [$core xMin] / double($dbu) }]
set core_ly [expr { [$core yMin] / double($dbu) }]
set core_ux [expr { [$core xMax] / double($dbu) }]
set core_uy [expr { [$core yMax] / double($dbu) }]
set edge $::env(TOP_EDGE)

for { set number 0 } { $number < 8 } { incr number } {
  set inst [$block findInst u_sector$number]
  if { $inst == "NULL" } {
    utl::error FLW 141 "no instance u_sector$number"
  }
  set master [$inst getMaster]
  set width [expr { [$master getWidth] / double($dbu) }]
  set height [expr { [$master getHeight] / double($dbu) }]
  set column [expr { $number % 4 }]
  set x [expr { $core_lx + $column * ($core_ux - $core_lx - $width) / 3.0 }]
  if { $number < 4 } {
    put_macro $inst $x [expr { $core_uy - $edge - $height }] R0
  } else {
    put_macro $inst $x [expr { $core_ly + $edge }] MX
  }
  add_halo $inst
}
