# Sorter and router at the east end of the spine, beside column 3, and the
# formatter within 64.8 um of the east edge and its output pins. Other cells
# may share both regions.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set north [[$block findInst u_sector3] getBBox]
set south [[$block findInst u_sector7] getBBox]
set formatter_west [expr { [$core xMax] - round(64.8 * $dbu) }]

proc spine_region { block name x_low x_high y_low y_high pattern } {
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x_low $y_low $x_high $y_high
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if { [regexp $pattern [$inst getName]] } {
      $group addInst $inst
      incr members
    }
  }
  if { $members == 0 } {
    utl::error FLW 151 "no cells for region $name"
  }
  puts "Region $name: $members cells"
}

spine_region $block spine_east [$north xMin] $formatter_west [$south yMax] [$north yMin] {^u_(sorter|router)[./]}
spine_region $block formatter_east $formatter_west [$core xMax] [$south yMax] [$north yMin] {^u_formatter[./]}
