source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] repair_options.tcl]
set block [ord::get_db_block]
set db [ord::get_db]

# spare flops on the leaf of the nearest free-running register
# The walk from the clk port follows buffers alone, so no leaf behind a clock
# gate is taken. From then on every spare flop is kept, as the spare gates
# are, from every repair.
set sinks {}
set frontier [list [[$block findBTerm clk] getNet]]
while {[llength $frontier] > 0} {
  set frontier [lassign $frontier net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend frontier [[$inst findITerm Y] getNet]
    } elseif {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks [list {*}[$inst getLocation] $net]
    }
  }
}
set farthest 0
foreach name $::spare_flops {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set best inf
  foreach sink $sinks {
    lassign $sink sink_x sink_y net
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set leaf $net
    }
  }
  if {$best == inf} {
    utl::error FLW 786 "no free-running clk leaf for the spare flop $name"
  }
  [$inst findITerm CLK] connect $leaf
  set farthest [expr {max($farthest, $best)}]
}
set held 0
foreach inst [$block getInsts] {
  if {[string match spare_g*_sdfh_* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr held
  }
}
puts [format "spares: %d spare flops hung on clk leaves, the farthest %.1f um from the leaf's register, %d set dont_touch" \
  [llength $::spare_flops] [expr {double($farthest) / [$block getDbUnitsPerMicron]}] $held]

# SRAM clocks, ahead of their registers
source [file join [file dirname [info script]] sram_clock.tcl]
if {[info exists ::env(SRAM_WRITE_DELAY)]} {
  source [file join [file dirname [info script]] write_delay.tcl]
  report_sram_clocks "after the write delay"
}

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
if {[info exists ::env(CLOCK_SUPPLY_SPREAD)]} {
  source [file join [file dirname [info script]] clock_supply.tcl]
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
# Even with HOLD_MISSED_ONLY, the scan paths keep the buffers in hand that
# this repair gives them: sign-off reads their hold at FF up to 6 ps short of
# the flow's extraction (flow/eco.tcl).
with_hold_cells {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose}
read_constraints
estimate_parasitics -placement

detailed_placement
check_placement
report_clock_tree "after repair"
