source [file join [file dirname [info script]] clock_report.tcl]
set block [ord::get_db_block]
set db [ord::get_db]

# SRAM clocks on the register tree
# Each SRAM gets a copy of the leaf buffer nearest to its clock pin, driven one
# level above that leaf. The SRAMs are then clocked about one buffer ahead of
# the registers around them, which shortens the 50 ps hold at their inputs and
# gives the read data that time, at the cost of the write paths, which start
# from registers.
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return $net
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return $net
    }
    set net [$input getNet]
  }
  return $net
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  if {[$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  foreach load [[$output getNet] getITerms] {
    if {[[$load getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} [[[$load getInst] getMaster] getName]]} {
      lappend leaves [list $inst [[clock_root [$output getNet]] getName]]
      break
    }
  }
}

set index 0
foreach entry $::sram_clocks {
  lassign $entry name net_name
  set macro [$block findInst $name]
  set pin [$macro findITerm clk]
  set root [[clock_root [$block findNet $net_name]] getName]
  lassign [$pin getAvgXY] found x y
  set nearest ""
  set distance 0
  foreach leaf $leaves {
    lassign $leaf inst leaf_root
    if {$leaf_root ne $root} {
      continue
    }
    lassign [$inst getLocation] leaf_x leaf_y
    set gap [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $gap < $distance} {
      set nearest $inst
      set distance $gap
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 752 "no leaf of the $root tree for $name"
  }
  set source [[$nearest findITerm A] getNet]
  foreach iterm [$source getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm A] ne "NULL"} {
      set source [[[$iterm getInst] findITerm A] getNet]
    }
  }
  set buffer [odb::dbInst_create $block [$nearest getMaster] "sram_clock_buffer_$index"]
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $pin connect $net
  # beside the pin, outside the macro, for the legalizer to settle
  set box [$macro getBBox]
  set step [expr {2 * [$block getDbUnitsPerMicron]}]
  if {$x - [$box xMin] < [$box xMax] - $x} {
    set x [expr {[$box xMin] - $step - [[$buffer getMaster] getWidth]}]
  } else {
    set x [expr {[$box xMax] + $step}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "clock tree: %s on a copy of %s (%s), %.1f um away" $name [$nearest getName] \
    [[$nearest getMaster] getName] [expr {double($distance) / [$block getDbUnitsPerMicron]}]]
  incr index
}
detailed_placement
estimate_parasitics -placement

# constraints again, from the source
# Port budgets count from the clock tree's mean arrival, so the committed file
# is read again once the tree exists, and after each change of the tree.
read_constraints
estimate_parasitics -placement

# matched insertion of clk and clk_cfg
# Paths between the clocks are timed at one clk period, so the tree that ends
# earlier at the slow corner gets buffers at its root until the mean arrivals
# differ by less than half a buffer.
set delay_master BUFx6f_ASAP7_75t_L
for {set step 0} {$step < 8} {incr step} {
  set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival clk_cfg slow]}]
  puts [format "clock tree: clk ends %.1f ps after clk_cfg" $gap]
  if {abs($gap) < 8.0} {
    break
  }
  set early [expr {$gap > 0 ? "clk_cfg" : "clk"}]
  set port_net [[$block findBTerm $early] getNet]
  set first_load ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      set first_load [$iterm getInst]
      break
    }
  }
  lassign [$first_load getLocation] load_x load_y
  set unit [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell $delay_master -net [get_nets [$port_net getName]] \
    -buffer_name ${early}_delay -net_name ${early}_delayed \
    -location [list [expr {double($load_x) / $unit}] [expr {double($load_y) / $unit}]]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}
detailed_placement
read_constraints
estimate_parasitics -placement
report_clock_tree "after the tree"

# scan chains in the order of the tree
source [file join [file dirname [info script]] scan_reorder.tcl]

# setup on LVT, then SLVT on what still misses
# Two points of the 28% limit are left for a swap after global routing.
repair_timing_helper -setup
source [file join [file dirname [info script]] vt_swap.tcl]
swap_to_slvt 0.26

repair_timing_helper

# hold in shift
# The shift constraints time every scan port against both clocks, so the first
# and last flop of each chain also meet the earlier clk_cfg edge there.
read_shift_constraints
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
read_constraints
estimate_parasitics -placement

detailed_placement
check_placement
report_clock_tree "after repair"
