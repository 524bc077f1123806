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

set total 0
foreach {name side count} $::env(SRAM_STACK_CUTS) {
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
          if {[$sbox getTechLayer] eq $m8} {
            lappend straps [list [$sbox yMin] [$sbox yMax]]
          }
          continue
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
    lassign [via_layers $sbox] bottom top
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
  puts [format "supply stacks: %s, %s column at x = %.3f um: %d vias taken off, %d M8 to M9 vias on straps kept" \
    $name $side [expr {double($column) / $dbu}] $cut $kept]
  }
}
puts "supply stacks: $total vias taken off"
