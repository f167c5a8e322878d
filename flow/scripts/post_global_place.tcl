# After global placement: scan chains, then the placement regions go
#
# The regions pull their units into place during global placement. Left in
# place, they also keep every other cell out, so repair and port buffers
# landed outside them, up to 270 um from their pins.
source [file join [file dirname [info script]] scan_stitch.tcl]

set block [ord::get_db_block]
set regions 0
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
  incr regions
}
puts "Placement regions removed after global placement: $regions"
