set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc to_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

set edge_margin [expr {2 * $dbu}]
set detection_ports [ports det_*]
set west_ports [concat [ports cfg_*] clk clk_cfg rst_n rst_cfg_n scan_en [ports scan_in*] [ports scan_out*]]

if {[info exists ::env(PIN_DETECTIONS)]} {
  # each group on its span of an edge, given in um by the layout
  foreach {group names} [list PIN_DETECTIONS $detection_ports PIN_GRID [ports grid_*] PIN_WEST $west_ports] {
    lassign $::env($group) edge from to
    set_io_pin_constraint -pin_names $names -region $edge:$from-$to
    puts [format "pins: %d ports on the %s edge from %.2f to %.2f um" [llength $names] $edge $from $to]
  }
} else {
  # inner vertical edge of the notch
  set xs {}
  set ys {}
  foreach point [[$block getDieAreaPolygon] getPoints] {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  set notch_x [lindex [lsort -integer -unique $xs] 1]
  set notch_y [lindex [lsort -integer -unique $ys] 1]

  # detections along the notch edge, on M4 tracks, in bit order from the south
  set layer [[ord::get_db_tech] findLayer M4]
  set track_grid [$block findTrackGrid $layer]
  set track_pitch [$layer getPitch]
  set pin_length [expr {4 * $track_pitch}]
  set span [expr {[$die yMax] - $notch_y - 2 * $edge_margin}]
  set step [expr {$span / [llength $detection_ports]}]
  set step [expr {int($step / $track_pitch) * $track_pitch}]
  set first [expr {$notch_y + $edge_margin + ([$die yMax] - $notch_y - 2 * $edge_margin - $step * ([llength $detection_ports] - 1)) / 2}]
  set track_offset [expr {[lindex [$track_grid getGridY] 0] % $track_pitch}]
  set first [expr {(($first - $track_offset) / $track_pitch) * $track_pitch + $track_offset}]
  # The router takes the notch for an obstruction, and for wide metal, so a pin
  # that touches its edge shorts to it. Each pin ends two tracks short of the
  # edge, which clears the 72 nm that M4 keeps from wide metal.
  set notch_clearance [expr {2 * $track_pitch}]
  set index 0
  foreach name $detection_ports {
    set y [expr {$first + $index * $step}]
    place_pin -pin_name $name -layer M4 -location [list [to_um [expr {$notch_x - $notch_clearance - $pin_length / 2}]] [to_um $y]] \
      -pin_size [list [to_um $pin_length] [to_um [$layer getWidth]]]
    incr index
  }
  puts [format "pins: %d detection ports on x = %.2f um, y %.2f to %.2f um" [llength $detection_ports] \
    [to_um $notch_x] [to_um $first] [to_um [expr {$first + ($index - 1) * $step}]]]

  # grid stream on the south edge between the bank pairs
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
      lappend banks [[$inst getBBox] xMin] [[$inst getBBox] xMax]
    }
  }
  set banks [lsort -integer $banks]
  set gap_start [lindex $banks 3]
  set gap_end [lindex $banks 4]
  set_io_pin_constraint -pin_names [ports grid_*] -region bottom:[to_um $gap_start]-[to_um $gap_end]

  # registers, clocks, resets and scan on the west edge, above the banks
  set bank_top 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
      set bank_top [expr {max($bank_top, [[$inst getBBox] yMax])}]
    }
  }
  set_io_pin_constraint -pin_names $west_ports -region left:[to_um [expr {$bank_top + $edge_margin}]]-[to_um [expr {[$die yMax] - $edge_margin}]]
}

set unplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] eq "SIGNAL" && [lsearch -exact [concat $detection_ports [ports grid_*] $west_ports] $name] < 0} {
    lappend unplaced $name
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 731 "ports without an edge: [lrange $unplaced 0 9]"
}
