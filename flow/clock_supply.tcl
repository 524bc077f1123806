set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# large clock buffers apart on the supply stacks
# A cell's static drop is mostly that of the single-cut stack from its M1 rail
# to the nearest M9 strap of each net, and of the rail between them. A stack
# that feeds two large clock buffers, or one buffer at a row end that only one
# strap of a net feeds, set the drop of the split-bank layout. Each such buffer
# is moved to the nearest place, within a strap pitch and two rows, where it
# shares a stack of neither net with another large clock buffer and stands
# within three eighths of a pitch of a strap of each net. The legalizer then clears the
# overlaps.
lassign $::env(PDN_STRAPS) strap_width strap_spacing strap_pitch strap_offset
set core [$block getCoreArea]
set pitch [expr {round($strap_pitch * $unit)}]
set ::supply_first(VDD) [expr {[$core xMin] + round(($strap_offset + $strap_width / 2.0) * $unit)}]
set ::supply_first(VSS) [expr {$::supply_first(VDD) + round(($strap_width + $strap_spacing) * $unit)}]
set ::supply_pitch $pitch
foreach net {VDD VSS} {
  set ::supply_last($net) [expr {([[$block getDieArea] xMax] - round($strap_width / 2.0 * $unit) - $::supply_first($net)) / $pitch}]
}
set reach [expr {3 * $pitch / 8}]
set site [[[lindex [$block getRows] 0] getSite] getWidth]

proc large_clock_buffer {inst} {
  if {![regexp {^BUFx(6f|8|10|12f|16f)_} [[$inst getMaster] getName]]} {
    return 0
  }
  set output [$inst findITerm Y]
  return [expr {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"}]
}

# row that holds a point: lower y, x span and orientation
proc row_at {x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y == [$box yMin] && $x >= [$box xMin] && $x < [$box xMax]} {
      return [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient]]
    }
  }
  return ""
}

# stacks of each net that feed a cell at x..x_end on a row: the rail's y and the index of the
# nearest strap, and the distance to it, or an empty list where no strap of the net lies on the row
proc supply_keys {x x_end row} {
  set pitch $::supply_pitch
  lassign $row y_min y_max row_x_min row_x_max orient
  set centre [expr {($x + $x_end) / 2}]
  set keys {}
  foreach net {VDD VSS} {
    set top [expr {($net eq "VDD") == ($orient in {R0 MY})}]
    set rail [expr {$top ? $y_max : $y_min}]
    set index [expr {round(double($centre - $::supply_first($net)) / $pitch)}]
    set index [expr {max(0, min($::supply_last($net), $index))}]
    set strap [expr {$::supply_first($net) + $index * $pitch}]
    if {$strap < $row_x_min} {
      incr index
    } elseif {$strap > $row_x_max} {
      incr index -1
    }
    set strap [expr {$::supply_first($net) + $index * $pitch}]
    if {$strap < $row_x_min || $strap > $row_x_max} {
      return ""
    }
    lappend keys [list $net $rail $index] [expr {abs($centre - $strap)}]
  }
  return $keys
}

# With CLOCK_SUPPLY_ROW_ENDS set, a large clock buffer that stands beyond
# reach of a strap of either net, on a rail that only one strap of that net
# feeds because the row ends first, moves as well: at the ends of the channels'
# rows next to a macro such a buffer set the drop of both rails (run
# split41-4: clkbuf_4_1__f_clk at 2.25% on VDD, clkbuf_4_0__f_clk at 1.73% on
# VSS).
proc rail_end {x x_end row} {
  lassign $row y_min y_max row_x_min row_x_max orient
  set centre [expr {($x + $x_end) / 2}]
  foreach net {VDD VSS} {
    set below [expr {$::supply_first($net) + int(floor(double($centre - $::supply_first($net)) / $::supply_pitch)) * $::supply_pitch}]
    set above [expr {$below + $::supply_pitch}]
    if {$below < $row_x_min || $above > $row_x_max} {
      return 1
    }
  }
  return 0
}

set buffers {}
foreach inst [$block getInsts] {
  if {[large_clock_buffer $inst]} {
    lappend buffers $inst
  }
}

# stacks taken by the buffers that stay, first come first kept
set taken [dict create]
set movers {}
foreach inst $buffers {
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set row [row_at $x $y]
  set keys [expr {$row eq "" ? "" : [supply_keys $x [expr {$x + $width}] $row]}]
  set shared 0
  set far 0
  foreach {key distance} $keys {
    if {[dict exists $taken $key]} {
      set shared 1
    }
    if {$distance > $reach} {
      set far 1
    }
  }
  if {$keys eq "" || $shared || ($far && ([$inst getName] in {clkbuf_0_clk clkbuf_0_clk_cfg}
      || ([info exists ::env(CLOCK_SUPPLY_ROW_ENDS)] && [rail_end $x [expr {$x + $width}] $row])))} {
    lappend movers $inst
  } else {
    foreach {key distance} $keys {
      dict set taken $key [$inst getName]
    }
  }
}

# nearest free place for each buffer that moves
set moved 0
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst $movers {
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set best ""
  set best_cost inf
  for {set rows -2} {$rows <= 2} {incr rows} {
    set candidate_y [expr {$y + $rows * $row_height}]
    for {set step [expr {-$pitch / $site}]} {$step <= $pitch / $site} {incr step} {
      set candidate_x [expr {$x + $step * $site}]
      set row [row_at $candidate_x $candidate_y]
      if {$row eq "" || $candidate_x + $width > [lindex $row 3]} {
        continue
      }
      set keys [supply_keys $candidate_x [expr {$candidate_x + $width}] $row]
      if {$keys eq ""} {
        continue
      }
      set fits 1
      foreach {key distance} $keys {
        if {[dict exists $taken $key] || $distance > $reach} {
          set fits 0
        }
      }
      set cost [expr {abs($candidate_x - $x) + abs($candidate_y - $y)}]
      if {$fits && $cost < $best_cost} {
        set best_cost $cost
        set best [list $candidate_x $candidate_y [lindex $row 4] $keys]
      }
    }
  }
  if {$best eq ""} {
    puts "clock supply: no free place near [$inst getName]"
    continue
  }
  lassign $best new_x new_y orient keys
  $inst setLocation $new_x $new_y
  $inst setOrient $orient
  foreach {key distance} $keys {
    dict set taken $key [$inst getName]
  }
  incr moved
}
puts [format "clock supply: %d large clock buffers, %d moved apart on the supply stacks" [llength $buffers] $moved]
