set block [ord::get_db_block]

# regions of the update and stream-out logic, which guide global placement alone
set removed 0
foreach group [$block getGroups] {
  if {[string match region_* [$group getName]]} {
    odb::dbGroup_destroy $group
    incr removed
  }
}
foreach region [$block getRegions] {
  if {[string match region_* [$region getName]]} {
    odb::dbRegion_destroy $region
  }
}
puts "fences: $removed regions taken off after global placement"

# partial blockages of crowded spots
set relieved 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] < 100.0 && [$blockage getMaxDensity] > 0.0} {
    odb::dbBlockage_destroy $blockage
    incr relieved
  }
}
if {$relieved > 0} {
  puts "fences: $relieved partial blockages taken off after global placement"
}

