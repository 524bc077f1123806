source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SPARES_ODB) $::env(SPARES_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc fail {message} {
  upvar 1 failures failures
  lappend failures $message
  puts "spares: FAIL $message"
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# input port behind a clock pin, through the tree's buffers alone
proc clock_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# planned contents of a group
set planned {}
foreach entry $::env(SPARE_GROUP) {
  lassign [split $entry :] cell count
  regexp {^([A-Za-z]+[0-9]*)x} $cell -> kind
  dict set planned [string tolower $kind] [list ${cell}_ASAP7_75t_L $count]
}

# spares by group, and the area of every other cell
set groups {}
set spare_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {![string match spare_* $name]} {
    if {[$master getType] eq "CORE" && ![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
    }
    continue
  }
  if {![regexp {^spare_g([0-9]+)_([a-z0-9]+)_([0-9]+)$} $name -> group kind k]} {
    fail "$name is not named as a spare of a group"
    continue
  }
  dict lappend groups [scan $group %d] $inst
  set spare_area [expr {$spare_area + $area}]
}
if {[dict size $groups] == 0} {
  fail "the layout holds no spare cells"
}

set lines {}
set index 0
set spreads {}
set centers {}
set flops_free 0
set flops_held 0
set flops_tied 0
foreach group [lsort -integer [dict keys $groups]] {
  if {$group != $index} {
    fail [format "group g%02d is missing" $index]
    set index $group
  }
  incr index
  set tag [format g%02d $group]
  set insts [dict get $groups $group]
  set tie_lo [$block findNet spare_${tag}_tie_lo]
  set tie_hi [$block findNet spare_${tag}_tie_hi]
  if {$tie_lo eq "NULL" || $tie_hi eq "NULL"} {
    fail "group $tag has no tie nets"
    continue
  }
  foreach net [list $tie_lo $tie_hi] {
    if {![$net isDoNotTouch]} {
      fail "tie net [$net getName] is not dont_touch"
    }
  }

  # kinds, counts and masters against the plan
  set counts {}
  foreach inst $insts {
    regexp {^spare_g[0-9]+_([a-z0-9]+)_[0-9]+$} [$inst getName] -> kind
    dict incr counts $kind
    if {![dict exists $planned $kind]} {
      fail "[$inst getName] is of no planned kind"
      continue
    }
    set master [lindex [dict get $planned $kind] 0]
    if {[[$inst getMaster] getName] ne $master} {
      fail "[$inst getName] is a [[$inst getMaster] getName], planned as $master"
    }
    if {[$inst getPlacementStatus] ni {PLACED FIXED LOCKED FIRM}} {
      fail "[$inst getName] is not placed"
    }
  }
  dict for {kind plan} $planned {
    set found [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    if {$found != [lindex $plan 1]} {
      fail "group $tag holds $found $kind, planned [lindex $plan 1]"
    }
  }

  # inputs tied within the group, outputs open, flops on the free-running clk or tied
  foreach inst $insts {
    set name [$inst getName]
    regexp {^spare_g[0-9]+_([a-z0-9]+)_[0-9]+$} $name -> kind
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type eq "POWER" || $type eq "GROUND"} {
        if {[$iterm getNet] eq "NULL"} {
          fail "$name/[[$iterm getMTerm] getName] has no supply"
        }
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {$kind eq "tielo" || $kind eq "tiehi"} {
        set own [expr {$kind eq "tielo" ? $tie_lo : $tie_hi}]
        if {$net ne $own} {
          fail "$name/$pin does not drive its tie net"
        }
        continue
      }
      if {$kind eq "sdfh" && $pin eq "CLK"} {
        if {$net eq $tie_lo} {
          incr flops_tied
        } elseif {$net eq "NULL" || [clock_source $net] ne "clk"} {
          fail "$name/CLK is neither on the free-running clk tree nor tied low"
        }
        continue
      }
      if {[$iterm isOutputSignal]} {
        if {$net ne "NULL"} {
          fail "$name/$pin drives [$net getName]"
        }
      } elseif {$net ne $tie_lo && $net ne $tie_hi} {
        fail "$name/$pin is not on a tie net of its group"
      }
    }
    if {$kind eq "sdfh"} {
      if {[$inst isDoNotTouch]} {
        incr flops_held
      } else {
        incr flops_free
      }
    } elseif {![$inst isDoNotTouch]} {
      fail "$name is not dont_touch"
    }
  }
  foreach net [list $tie_lo $tie_hi] {
    foreach iterm [$net getITerms] {
      if {![string match spare_${tag}_* [[$iterm getInst] getName]]} {
        fail "[$net getName] reaches [[$iterm getInst] getName]"
      }
    }
  }

  # place of the group
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [center $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  set x [expr {$x / [llength $insts]}]
  set y [expr {$y / [llength $insts]}]
  set spread 0.0
  foreach inst $insts {
    lassign [center $inst] cx cy
    set spread [expr {max($spread, hypot($cx - $x, $cy - $y))}]
  }
  lappend centers [list $x $y]
  lappend spreads [expr {$spread / $dbu}]
  lappend lines [format "group %s at %.2f %.2f um, %d cells, farthest cell %.2f um from the group's centre" \
    $tag [expr {$x / $dbu}] [expr {$y / $dbu}] [llength $insts] [expr {$spread / $dbu}]]
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts] {
    lassign [$inst getLocation] ix iy
    lappend lines [format "  %-24s %-20s %9.3f %9.3f %s" [$inst getName] [[$inst getMaster] getName] \
      [expr {double($ix) / $dbu}] [expr {double($iy) / $dbu}] [$inst getOrient]]
  }
}

# reach from the group centres: sites on every other row, one micron apart
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set farthest 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {([$box yMin] / $row_height) % 2} {
    continue
  }
  set sy [expr {[$box yMin] + $row_height / 2.0}]
  for {set sx [$box xMin]} {$sx <= [$box xMax]} {incr sx $dbu} {
    set best inf
    foreach point $centers {
      set best [expr {min($best, hypot([lindex $point 0] - $sx, [lindex $point 1] - $sy))}]
    }
    set farthest [expr {max($farthest, $best)}]
  }
}
set farthest [expr {$farthest / $dbu}]
if {[llength $centers] > 0 && $farthest > $::env(SPARE_REACH)} {
  fail [format "a row site lies %.1f um from the nearest group, over the reach of %s um" $farthest $::env(SPARE_REACH)]
}

set spare_count [tcl::mathop::+ {*}[lmap group [dict keys $groups] {llength [dict get $groups $group]}]]
set summary [list \
  [format "spares: %d groups, %d cells, %.1f um2, %.2f %% of the other cells' %.1f um2" [dict size $groups] \
    $spare_count $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area] \
  [format "spares: farthest row site %.1f um from a group centre (reach %s um), farthest cell %.2f um from its centre" \
    $farthest $::env(SPARE_REACH) [expr {[llength $spreads] ? [tcl::mathfunc::max {*}$spreads] : 0}]] \
  "spares: flops $flops_free free and $flops_held dont_touch, [expr {$flops_free + $flops_held - $flops_tied}] on clk and $flops_tied with the clock tied, every gate and tie cell dont_touch" \
  "spares: [llength $failures] failures"]
set report [open $::env(REPORTS_DIR)/$::env(SPARES_REPORT) w]
puts $report [join $summary "\n"]
puts $report "instance master x y (um, lower left) orientation"
puts $report [join $lines "\n"]
close $report
puts [join $summary "\n"]
if {[llength $failures] > 0} {
  utl::error FLW 785 "[llength $failures] spare checks failed, the first: [lindex $failures 0]"
}
