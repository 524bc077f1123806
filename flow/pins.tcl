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

if {[info exists ::env(PIN_ABSTRACT)]} {
  # every signal pin where the abstract of the slot has it, on its layer and in its size
  set lef [open $::env(PIN_ABSTRACT)]
  set pin ""
  set placed 0
  foreach line [split [read $lef] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      PIN { set pin [lindex $words 1]; set use ""; set layer ""; set shapes {} }
      USE { set use [lindex $words 1] }
      LAYER { set layer [lindex $words 1] }
      RECT { if {$pin ne ""} { lappend shapes [list $layer {*}[lrange $words 1 4]] } }
      END {
        if {$pin ne "" && [lindex $words 1] eq $pin} {
          if {$use eq "SIGNAL"} {
            if {[llength $shapes] != 1} {
              utl::error FLW 732 "pin $pin has [llength $shapes] shapes in $::env(PIN_ABSTRACT)"
            }
            lassign [lindex $shapes 0] layer x0 y0 x1 y1
            if {[$block findBTerm $pin] eq "NULL"} {
              utl::error FLW 733 "pin $pin of $::env(PIN_ABSTRACT) is not a port of the block"
            }
            # place_pin centres a pin on a grid point, which would make the
            # abstract's 69 nm pins on M6 and M7 70 nm long
            set bterm [$block findBTerm $pin]
            foreach old [$bterm getBPins] {
              odb::dbBPin_destroy $old
            }
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] [expr {round($x0 * $dbu)}] \
              [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
            $bpin setPlacementStatus FIRM
            incr placed
          }
          set pin ""
        }
      }
    }
  }
  close $lef
  set signals [llength [lsearch -all -exact [lmap bterm [$block getBTerms] {$bterm getSigType}] SIGNAL]]
  if {$placed != $signals} {
    utl::error FLW 734 "$placed of $signals signal ports placed from $::env(PIN_ABSTRACT)"
  }
  puts [format "pins: %d ports placed from %s" $placed $::env(PIN_ABSTRACT)]
} elseif {[info exists ::env(PIN_DETECTIONS)]} {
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
