foreach lef $::env(PICTURE_LEFS) {
  if {[string match *tech* $lef]} {
    read_lef $lef
  }
}
foreach lef $::env(PICTURE_LEFS) {
  if {![string match *tech* $lef]} {
    read_lef $lef
  }
}
read_def $::env(PICTURE_DEF)

# cells, macros, pins and the top straps, without the layers named
set options {}
if {[info exists ::env(PICTURE_DIE)]} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  lappend options -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
}
foreach layer $::env(PICTURE_HIDDEN) {
  lappend options -display_option [list Layers/$layer false]
}
save_image -resolution 0.25 {*}$options $::env(PICTURE_PNG)
