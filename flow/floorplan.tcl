set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# notch from the die outline, which is an L or a rectangle
set die [$block getDieArea]
set die_points [[$block getDieAreaPolygon] getPoints]
if {[llength $die_points] > 4 && [lindex $die_points 0] eq [lindex $die_points end]} {
  set die_points [lrange $die_points 0 end-1]
}
if {[llength $die_points] == 4} {
  set notch_x [$die xMax]
  set notch_y [$die yMax]
  puts [format "floorplan: rectangle of %.2f by %.2f um" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
} elseif {[llength $die_points] == 6} {
  set xs {}
  set ys {}
  foreach point $die_points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  set notch_x [lindex [lsort -integer -unique $xs] 1]
  set notch_y [lindex [lsort -integer -unique $ys] 1]
  set notch_width [expr {double([$die xMax] - $notch_x) / [$die dx]}]
  set notch_height [expr {double([$die yMax] - $notch_y) / [$die dy]}]
  puts [format "floorplan: notch %.2f by %.2f um, %.3f of the width by %.3f of the height" \
    [expr {double([$die xMax] - $notch_x) / $dbu}] [expr {double([$die yMax] - $notch_y) / $dbu}] \
    $notch_width $notch_height]
  if {abs($notch_width - 0.25) > 0.01 || abs($notch_height - 1.0 / 3) > 0.01} {
    utl::error FLW 702 "the notch is not a quarter of the width by a third of the height"
  }

  # close the notch on every layer
  # The global router lays its grid over the die's bounding box, so the notch is
  # obstructed to keep wires out of the space that the Ethernet MAC takes.
  foreach layer [$tech getLayers] {
    if {[$layer getType] == "ROUTING"} {
      odb::dbObstruction_create $block $layer $notch_x $notch_y [$die xMax] [$die yMax]
    }
  }
} else {
  utl::error FLW 701 "the die outline has [llength $die_points] corners, neither an L nor a rectangle"
}

# rows of the core
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
    utl::error FLW 703 "row [$row getName] reaches into the notch"
  }
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
puts [format "floorplan: %d rows, %.1f um2 of core" \
  [llength [$block getRows]] [expr {$row_area / $dbu / $dbu}]]
