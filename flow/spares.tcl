set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {$::env(SPARE_PITCH) * $dbu}]
set reach [expr {$::env(SPARE_REACH) * $dbu}]

# group contents, each master checked in the LEF and the Liberty
set group {}
foreach entry $::env(SPARE_GROUP) {
  lassign [split $entry :] cell count
  set name ${cell}_ASAP7_75t_L
  set master [$db findMaster $name]
  if {$master eq "NULL" || $master eq ""} {
    utl::error FLW 781 "spare cell $name is not in the LEF"
  }
  if {[llength [get_lib_cells -quiet */$name]] == 0} {
    utl::error FLW 782 "spare cell $name is not in the Liberty"
  }
  regexp {^([A-Za-z]+[0-9]*)x} $cell -> kind
  lappend group [list [string tolower $kind] $master $count]
}

# rows by their lower edge, and the notch from the die outline
# Hooks are sourced inside a procedure, so the rows that the procedures
# below read are global.
set ::spare_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::spare_rows [list [$box xMin] [$box xMax] [$box yMin]]
}
set ::spare_row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_height $::spare_row_height
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set xs {}
set ys {}
foreach point [[$block getDieAreaPolygon] getPoints] {
  lappend xs [lindex $point 0]
  lappend ys [lindex $point 1]
}
set notch_x [lindex [lsort -integer -unique $xs] 1]
set notch_y [lindex [lsort -integer -unique $ys] 1]
set core [$block getCoreArea]

proc on_row {x y} {
  foreach row $::spare_rows {
    lassign $row x0 x1 y0
    if {$y >= $y0 && $y < $y0 + $::spare_row_height && $x >= $x0 && $x <= $x1} {
      return 1
    }
  }
  return 0
}

proc nearest_row_point {x y} {
  set best inf
  foreach row $::spare_rows {
    lassign $row x0 x1 y0
    set px [expr {min(max($x, $x0), $x1)}]
    set py [expr {$y0 + $::spare_row_height / 2}]
    set distance [expr {hypot($px - $x, $py - $y)}]
    if {$distance < $best} {
      set best $distance
      set point [list $px $py]
    }
  }
  return $point
}

proc nearest_group {x y points} {
  set best inf
  foreach point $points {
    set best [expr {min($best, hypot([lindex $point 0] - $x, [lindex $point 1] - $y))}]
  }
  return $best
}

# group points on a square grid centred on the core
# A point on a row is kept. A point on a macro, its halo or a channel
# without rows moves to the nearest row site, unless a group already stands
# within half a pitch of it there. Points in the notch are dropped.
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set lines [expr {int(ceil(double([$core dy]) / $pitch))}]
set origin_x [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2.0}]
set origin_y [expr {[$core yMin] + ([$core dy] - ($lines - 1) * $pitch) / 2.0}]
set points {}
set in_notch 0
set moved 0
set dropped 0
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$origin_x + $column * $pitch}]
    set y [expr {$origin_y + $line * $pitch}]
    if {$x > $notch_x && $y > $notch_y} {
      incr in_notch
      continue
    }
    if {[on_row $x $y]} {
      lappend points [list $x $y]
      continue
    }
    lassign [nearest_row_point $x $y] row_x row_y
    if {hypot($row_x - $x, $row_y - $y) < $pitch / 2 && [nearest_group $row_x $row_y $points] > $pitch / 2} {
      lappend points [list $row_x $row_y]
      incr moved
    } else {
      incr dropped
    }
  }
}
set grid_groups [llength $points]

# reach: sites on every other row, one micron apart
# Where a site is still farther than the reach from every group, the farthest
# such site gets a group of its own, until none is left.
set samples {}
set nearest {}
foreach row $::spare_rows {
  lassign $row x0 x1 y0
  if {($y0 / $row_height) % 2} {
    continue
  }
  set y [expr {$y0 + $row_height / 2}]
  for {set x $x0} {$x <= $x1} {incr x $dbu} {
    lappend samples [list $x $y]
    lappend nearest [nearest_group $x $y $points]
  }
}
while {1} {
  set worst -1
  set worst_distance -1
  set index 0
  foreach distance $nearest {
    if {$distance > $worst_distance} {
      set worst $index
      set worst_distance $distance
    }
    incr index
  }
  if {$worst_distance <= $reach} {
    break
  }
  set added [lindex $samples $worst]
  lappend points $added
  lassign $added added_x added_y
  set nearest [lmap sample $samples distance $nearest {
    expr {min($distance, hypot([lindex $sample 0] - $added_x, [lindex $sample 1] - $added_y))}
  }]
}
set farthest [tcl::mathfunc::max {*}$nearest]

# registers on the clk port itself, the free-running ones
# A spare flop goes on clk only where such a register stands within the
# span of a tree leaf, and joins that register's leaf once the tree is built
# (flow/post_cts.tcl). Farther out it would need a leaf of its own, so its
# clock pin is tied low.
set clock_net [[$block findBTerm clk] getNet]
set clock_reach [expr {$::env(SPARE_CLOCK_REACH) * $dbu}]
set free_registers {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lappend free_registers [$inst getLocation]
  }
}

# cells of a group in a block four rows high around its point, which
# detailed placement then legalizes among the placed cells
set block_rows 4
set total_width 0
foreach entry $group {
  lassign $entry kind master count
  incr total_width [expr {$count * [$master getWidth]}]
}
set row_width [expr {int(ceil(double($total_width) / $block_rows / $site_width)) * $site_width}]

set index 0
set created 0
set area 0
set clocked 0
foreach point $points {
  lassign $point x y
  set tag [format g%02d $index]
  set nearest_register inf
  foreach location $free_registers {
    lassign $location register_x register_y
    set nearest_register [expr {min($nearest_register, abs($register_x - $x) + abs($register_y - $y))}]
  }
  set group_clock [expr {$nearest_register <= $clock_reach}]
  incr clocked $group_clock
  set row_index [expr {int($y / $row_height) - 1}]
  set left [expr {(int($x - $row_width / 2) / $site_width) * $site_width}]
  set tie_lo [odb::dbNet_create $block spare_${tag}_tie_lo]
  set tie_hi [odb::dbNet_create $block spare_${tag}_tie_hi]
  set slot_x $left
  set slot_row $row_index
  foreach entry $group {
    lassign $entry kind master count
    for {set k 0} {$k < $count} {incr k} {
      set inst [odb::dbInst_create $block $master spare_${tag}_${kind}_$k]
      if {$slot_x + [$master getWidth] > $left + $row_width && $slot_row < $row_index + $block_rows - 1} {
        set slot_x $left
        incr slot_row
      }
      $inst setOrient [expr {$slot_row % 2 ? "MX" : "R0"}]
      $inst setLocation $slot_x [expr {$slot_row * $row_height}]
      $inst setPlacementStatus PLACED
      incr slot_x [$master getWidth]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
      incr created

      # inputs tied, the AND kinds high and the rest low, outputs open
      # Both constants then run through every group, so a change finds
      # either beside the spare that it takes.
      switch -- $kind {
        tielo {
          [$inst findITerm L] connect $tie_lo
          $inst setDoNotTouch 1
        }
        tiehi {
          [$inst findITerm H] connect $tie_hi
          $inst setDoNotTouch 1
        }
        sdfh {
          # The tree builder stops on a flop marked dont_touch, so the flop
          # stays free until the tree is built (flow/post_cts.tcl).
          [$inst findITerm CLK] connect [expr {$group_clock ? $clock_net : $tie_lo}]
          foreach pin {D SI SE} {
            [$inst findITerm $pin] connect $tie_lo
          }
        }
        default {
          set tie [expr {[string match *and* $kind] ? $tie_hi : $tie_lo}]
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
              $iterm connect $tie
            }
          }
          $inst setDoNotTouch 1
        }
      }
    }
  }
  $tie_lo setDoNotTouch 1
  $tie_hi setDoNotTouch 1
  incr index
}
global_connect

puts [format "spares: %d by %d points on the %.0f um grid, %d in the notch, %d on rows, %d moved to a row, %d dropped" \
  $columns $lines [expr {double($pitch) / $dbu}] $in_notch [expr {$grid_groups - $moved}] $moved $dropped]
puts [format "spares: %d groups, %d of them added for the reach" [llength $points] [expr {[llength $points] - $grid_groups}]]
puts [format "spares: farthest site %.1f um from a group, reach %.0f um" [expr {$farthest / $dbu}] \
  [expr {double($reach) / $dbu}]]
puts [format "spares: %d cells, %.1f um2" $created [expr {$area / $dbu / $dbu}]]
puts [format "spares: flops of %d groups on clk, of %d groups with no free-running register within %.0f um tied" \
  $clocked [expr {[llength $points] - $clocked}] [expr {double($clock_reach) / $dbu}]]
