# supply stacks taken off the last strap column of a macro beside a crowded edge
# Each stack from a macro's M4 supply pin to the M9 strap above it leaves pads
# on M5 to M8 every 0.768 um along the strap, and on M6 they take a track of
# each gcell edge beside the column. SRAM_STACK_CUTS names, for each macro,
# the side (left or right) whose nearest strap column over the macro loses its
# stacks: their vias from M4 up to M8, and the M8 to M9 vias that stand on no
# M8 strap. The macro keeps its other columns and its M8 straps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set m8 [$tech findLayer M8]

proc via_layers {sbox} {
  set via [$sbox getTechVia]
  if {$via eq "NULL"} {
    set via [$sbox getBlockVia]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

# the M8 straps over the macros
set straps_all {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $m8 && [$sbox xMax] - [$sbox xMin] > 2 * $dbu} {
        lappend straps_all [list [$sbox yMin] [$sbox yMax]]
      }
    }
  }
}

set total 0
foreach {name side count} [expr {[info exists ::env(SRAM_STACK_CUTS)] ? $::env(SRAM_STACK_CUTS) : ""}] {
  set macro [$block findInst $name]
  if {$macro eq "NULL"} {
    utl::error FLW 797 "SRAM_STACK_CUTS names $name, which is not in the design"
  }
  if {$side ni {left right}} {
    utl::error FLW 798 "SRAM_STACK_CUTS side $side of $name is neither left nor right"
  }
  set box [$macro getBBox]
  # the stack vias over the macro, by column
  set columns [dict create]
  set straps {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          set layer [[$sbox getTechLayer] getName]
          # the straps stay; a stack's pads on M5 to M8 are wires of its column
          if {$layer eq "M9" || [$sbox xMax] - [$sbox xMin] > 2 * $dbu} {
            if {$layer eq "M8"} {
              lappend straps [list [$sbox yMin] [$sbox yMax]]
            }
            continue
          }
          if {$layer ni {M5 M6 M7 M8}} {
            continue
          }
        }
        set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
        set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
        if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
          continue
        }
        dict lappend columns $x $sbox
      }
    }
  }
  if {[dict size $columns] == 0} {
    utl::error FLW 799 "no supply stacks over $name"
  }
  set xs [lsort -integer [dict keys $columns]]
  if {$side eq "right"} {
    set xs [lreverse $xs]
  }
  if {![string is integer -strict $count] || $count < 1 || $count >= [llength $xs]} {
    utl::error FLW 800 "SRAM_STACK_CUTS count $count of $name is not between 1 and [expr {[llength $xs] - 1}]"
  }
  foreach column [lrange $xs 0 $count-1] {
  set cut 0
  set kept 0
  foreach sbox [dict get $columns $column] {
    set bottom ""
    if {[$sbox isVia]} {
      lassign [via_layers $sbox] bottom top
    }
    if {$bottom eq "M8"} {
      set on_strap 0
      foreach strap $straps {
        lassign $strap low high
        if {[$sbox yMin] < $high && [$sbox yMax] > $low} {
          set on_strap 1
          break
        }
      }
      if {$on_strap} {
        incr kept
        continue
      }
    }
    odb::dbSBox_destroy $sbox
    incr cut
  }
  incr total $cut
  puts [format "supply stacks: %s, %s column at x = %.3f um: %d vias and pads taken off, %d M8 to M9 vias on straps kept" \
    $name $side [expr {double($column) / $dbu}] $cut $kept]
  }
}
puts "supply stacks: $total vias and pads taken off"

# every other stack in a band of a macro
# SRAM_STACK_THIN names, for each macro, a band (y from and to, um): there each
# strap column over the macro keeps the stacks of every other M4 supply pin,
# the columns of a net taking turns, so that every pin keeps one stack in the
# band and each column's pads on M6 stand 1.536 um apart instead of 0.768.
# SRAM_STACK_THIN_STEP keeps one pin in that many instead of one in two.
if {[info exists ::env(SRAM_STACK_THIN)]} {
  set pitch [expr {round(0.768 * $dbu)}]
  set step [expr {[info exists ::env(SRAM_STACK_THIN_STEP)] ? $::env(SRAM_STACK_THIN_STEP) : 2}]
  if {![string is integer -strict $step] || $step < 2} {
    utl::error FLW 806 "SRAM_STACK_THIN_STEP $step is not a whole number of 2 or more"
  }
  set thinned 0
  foreach {name low high} $::env(SRAM_STACK_THIN) {
    set macro [$block findInst $name]
    if {$macro eq "NULL"} {
      utl::error FLW 805 "SRAM_STACK_THIN names $name, which is not in the design"
    }
    set box [$macro getBBox]
    set y_low [expr {round($low * $dbu)}]
    set y_high [expr {round($high * $dbu)}]
    foreach net_name {VDD VSS} {
      # the shapes of each stack of this net over the macro, by column and pin
      set stacks [dict create]
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
          if {![$sbox isVia]} {
            set layer [[$sbox getTechLayer] getName]
            if {$layer ni {M5 M6 M7 M8} || [$sbox xMax] - [$sbox xMin] > 2 * $dbu} {
              continue
            }
          } elseif {[lindex [via_layers $sbox] 0] eq "M8"} {
            # an M8 to M9 via of a stack stands on its own M8 pad, not on a strap
            set on_strap 0
            foreach strap $straps_all {
              lassign $strap strap_low strap_high
              if {[$sbox yMin] < $strap_high && [$sbox yMax] > $strap_low} {
                set on_strap 1
              }
            }
            if {$on_strap} {
              continue
            }
          }
          set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
          set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
          if {$x < [$box xMin] || $x > [$box xMax] || $y < max([$box yMin], $y_low) || $y > min([$box yMax], $y_high)} {
            continue
          }
          dict lappend stacks $x [list [expr {($y - [$box yMin]) / $pitch}] $sbox]
        }
      }
      set column_index 0
      foreach x [lsort -integer [dict keys $stacks]] {
        foreach entry [dict get $stacks $x] {
          lassign $entry pin sbox
          if {($pin + $column_index) % $step != 0} {
            odb::dbSBox_destroy $sbox
            incr thinned
          }
        }
        incr column_index
      }
    }
  }
  puts "supply stacks: $thinned vias and pads taken off all but one pin in $step in the thinned bands"
}

# single stacks beside the last crowded gcell edges
# SRAM_STACK_DROP names points (x and y, um) over a macro: the stack whose M6
# pad lies nearest each point, within one gcell of it, loses its vias and pads
# from M4 up to M8, as a thinned stack does. The point is the pad's, not the
# edge's: global routing names an edge by the lower left corner of the gcell
# west of it, and the pad stands in the gcell east of the edge.
if {[info exists ::env(SRAM_STACK_DROP)] && [llength $::env(SRAM_STACK_DROP)] > 0} {
  if {[llength $::env(SRAM_STACK_DROP)] % 2 != 0} {
    utl::error FLW 807 "SRAM_STACK_DROP holds an odd number of figures, not x and y pairs"
  }
  set m6 [$tech findLayer M6]
  set pitch [expr {round(0.768 * $dbu)}]
  set reach [expr {round(0.6 * $dbu)}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set dropped 0
  foreach {px py} $::env(SRAM_STACK_DROP) {
    set px [expr {round($px * $dbu)}]
    set py [expr {round($py * $dbu)}]
    # the nearest M6 pad of a stack over a macro
    set best ""
    set best_distance ""
    foreach net_name {VDD VSS} {
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
          if {[$sbox isVia] || [$sbox getTechLayer] ne $m6 || [$sbox xMax] - [$sbox xMin] > 2 * $dbu} {
            continue
          }
          set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
          set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
          set distance [expr {max(abs($x - $px), abs($y - $py))}]
          if {$distance <= $reach && ($best_distance eq "" || $distance < $best_distance)} {
            set best [list $net_name $x $y]
            set best_distance $distance
          }
        }
      }
    }
    if {$best eq ""} {
      utl::error FLW 808 [format "SRAM_STACK_DROP: no stack pad on M6 within 0.6 um of (%.3f, %.3f)" \
        [expr {double($px) / $dbu}] [expr {double($py) / $dbu}]]
    }
    lassign $best net_name sx sy
    set over_macro 0
    foreach box $macros {
      if {$sx >= [$box xMin] && $sx <= [$box xMax] && $sy >= [$box yMin] && $sy <= [$box yMax]} {
        set over_macro 1
      }
    }
    if {!$over_macro} {
      utl::error FLW 809 [format "SRAM_STACK_DROP: the pad at (%.3f, %.3f) stands over no macro" \
        [expr {double($sx) / $dbu}] [expr {double($sy) / $dbu}]]
    }
    # the stack's shapes: same column, same pin, the M8 to M9 vias on straps kept
    set cut 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          set layer [[$sbox getTechLayer] getName]
          if {$layer ni {M5 M6 M7 M8} || [$sbox xMax] - [$sbox xMin] > 2 * $dbu} {
            continue
          }
        } elseif {[lindex [via_layers $sbox] 0] eq "M8"} {
          set on_strap 0
          foreach strap $straps_all {
            lassign $strap strap_low strap_high
            if {[$sbox yMin] < $strap_high && [$sbox yMax] > $strap_low} {
              set on_strap 1
            }
          }
          if {$on_strap} {
            continue
          }
        }
        set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
        set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
        if {$x == $sx && abs($y - $sy) < $pitch / 2} {
          odb::dbSBox_destroy $sbox
          incr cut
        }
      }
    }
    puts [format "supply stacks: %s stack at (%.3f, %.3f) um taken off, %d vias and pads" \
      $net_name [expr {double($sx) / $dbu}] [expr {double($sy) / $dbu}] $cut]
    incr dropped $cut
  }
  puts "supply stacks: $dropped vias and pads of single stacks taken off"
}
