# Well taps and end caps

# A row segment under 14 um beside a macro gets no tap, so it is removed
# before the taps go in and no cell can land there untapped.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)
set short_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [expr { ([$box xMax] - [$box xMin]) / double($dbu) }] < 14.0 } {
    odb::dbRow_destroy $row
    incr short_rows
  }
}
puts "Removed $short_rows row segments under 14 um"

tapcell \
  -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME)
