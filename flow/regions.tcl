# Unit regions

# Keep the ingress and extract registers in the west column, between the west
# pins and the macros, as the floorplan plans. Left free, the placer pulls
# them 250 um east towards the hold buffer, and every header bit then crosses
# the die twice. The hold write stage stays free, so it can sit in the middle
# band on its way to the hold macros.
set block [ord::get_db_block]
set core [$block getCoreArea]
set column_x1 [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set column_x1 [expr {min($column_x1, [[$inst getBBox] xMin])}]
  }
}
set column_x1 [expr {$column_x1 - [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]}]

set region [odb::dbRegion_create $block west_column]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] [$core yMin] $column_x1 [$core yMax]
set group [odb::dbGroup_create $region west_column]

set members 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_(ingress|extract)\.} $name] && ![string match u_ingress.hold_wdata* $name]} {
    $group addInst $inst
    incr members
  }
}
puts [format "ULCL regions: west column %.1f um wide, %d registers" \
  [ord::dbu_to_microns [expr {$column_x1 - [$core xMin]}]] $members]
