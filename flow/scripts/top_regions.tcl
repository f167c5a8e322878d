# Sorter, router and formatter at the east end of the spine, beside column 3
# and the output pins. Other cells may share the region.

set block [ord::get_db_block]
set core [$block getCoreArea]
set north [[$block findInst u_sector3] getBBox]
set south [[$block findInst u_sector7] getBBox]

set region [odb::dbRegion_create $block spine_east]
odb::dbBox_create $region [$north xMin] [$south yMax] [$core xMax] [$north yMin]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region spine_east]

set members 0
foreach inst [$block getInsts] {
  if { [regexp {^u_(sorter|router|formatter)[./]} [$inst getName]] } {
    $group addInst $inst
    incr members
  }
}
if { $members == 0 } {
  utl::error FLW 151 "no sorter, router or formatter cells found"
}
puts "Spine east region: $members cells"
