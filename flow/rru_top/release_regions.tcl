# Guide regions released after global placement, so that the detailed placer may use the spine

set block [ord::get_db_block]
foreach region [$block getRegions] {
  set name [$region getName]
  set box [lindex [$region getBoundaries] 0]
  set inside 0
  set members 0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      lassign [$inst getLocation] x y
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        incr inside
      }
      incr members
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  puts "Regions: $name had $inside of $members cells inside"
}
