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
