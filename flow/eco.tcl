source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source [file join [file dirname [info script]] clock_report.tcl]
# The scan inputs' hold paths read up to 6 ps kinder here than in sign-off's
# extraction at the fast corner, so they keep twice the flow's hold margin.
set margin [expr {2 * $::env(HOLD_SLACK_MARGIN)}]

proc scan_port_misses {margin} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -from [get_ports {scan_in[*]}] -slack_max $margin \
      -group_path_count 100 -endpoint_path_count 1] {
    lappend pins [get_full_name [get_property [lindex [get_property $path points] end] pin]]
  }
  return $pins
}

# matched insertion on extracted wires
# The trees are matched after the clock tree on placement estimates, which
# price the long clk tree's wires higher than extraction does. Here the gap is
# read on the routed, extracted layout. A coarse step takes a delay buffer off
# the root chain of the later clock, or puts one on the root of the earlier
# one, and a fine step resizes the first buffer of a root chain, each followed
# by routing and extraction.
proc clock_gap {{constraints 1}} {
  if {$constraints} {
    read_constraints
  }
  expr {[mean_clock_arrival clk slow] - [mean_clock_arrival clk_cfg slow]}
}

proc root_chain {clock} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $clock] getNet]
  set chain {}
  while {[llength $chain] < 16} {
    set loads [lmap iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }]
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match ${clock}_*delay* [$inst getName]]} {
      break
    }
    lappend chain $inst
    set net [[$inst findITerm Y] getNet]
  }
  return $chain
}

proc unwire {net} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

proc remove_root_buffer {inst} {
  set block [ord::get_db_block]
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  set loads [lmap iterm [$output_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  puts "eco: [$inst getName] taken off the root of [$input_net getName]"
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbNet_destroy $output_net
  unwire $input_net
}

proc add_root_buffer {clock master} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $clock] getNet]
  set load [lindex [lmap iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }] 0]
  lassign [[$load getInst] getLocation] x y
  set unit [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell $master -net [get_nets [$port_net getName]] -buffer_name ${clock}_eco_delay \
    -net_name ${clock}_eco_delayed -location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]]
  puts "eco: a $master put on the root of $clock"
  unwire $port_net
}

proc route_and_extract {} {
  detailed_placement
  global_route -end_incremental
  detailed_route -droute_end_iter 64 -verbose 0
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
  global_route -start_incremental
}

# the merger change
# The cells of the synthesized change are added on the nets of the routed
# base, the merger's stage A registers take their D pins from it, and every
# net that gained or lost a pin is routed again before the clocks are matched.
remove_fillers
global_route -start_incremental
source [file join [file dirname [info script]] .. eco late_heads apply.tcl]
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 0

# Sign-off's extraction has read the gap 2 to 3 ps wider than this one, so
# the fine step aims at 1 ps.
set match_limit 1.0
set delay_master BUFx6f_ASAP7_75t_L
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
set gap [clock_gap]
puts [format "eco: routed, clk ends %.1f ps after clk_cfg at the slow corner" $gap]
global_route -start_incremental
remove_fillers

# coarse step: one buffer, where a buffer's delay brings the gap nearer
set chain [root_chain [expr {$gap < 0 ? "clk_cfg" : "clk"}]]
set step_delay 14.0
if {abs($gap) > $step_delay / 2} {
  if {[llength $chain] > 0} {
    remove_root_buffer [lindex $chain 0]
  } else {
    add_root_buffer [expr {$gap < 0 ? "clk" : "clk_cfg"}] $delay_master
  }
  route_and_extract
  set gap [clock_gap]
  puts [format "eco: coarse step, clk ends %.1f ps after clk_cfg" $gap]
}

# fine step: the size and Vt of the buffers of the root chains, one change a
# round, each read on the extracted wires with every size of every buffer
if {abs($gap) > $match_limit} {
  set changed {}
  for {set round 0} {$round < 4 && abs($gap) > $match_limit} {incr round} {
    set best_inst ""
    set best_gap $gap
    foreach clock {clk_cfg clk} {
      foreach inst [root_chain $clock] {
        set original [$inst getMaster]
        foreach size {BUFx2 BUFx3 BUFx4f BUFx5f BUFx6f BUFx8 BUFx10 BUFx12f} {
          foreach flavor {L SL} {
            set master [[ord::get_db] findMaster ${size}_ASAP7_75t_$flavor]
            if {$master eq "NULL"} {
              continue
            }
            $inst swapMaster $master
            set trial [clock_gap 0]
            if {abs($trial) < abs($best_gap)} {
              set best_inst $inst
              set best_master $master
              set best_gap $trial
            }
          }
        }
        $inst swapMaster $original
      }
    }
    if {$best_inst eq ""} {
      break
    }
    puts [format "eco: %s resized to %s, clk to end %.1f ps after clk_cfg" [$best_inst getName] \
      [$best_master getName] $best_gap]
    $best_inst swapMaster $best_master
    lappend changed $best_inst
    set gap $best_gap
  }
  if {[llength $changed] > 0} {
    foreach inst [lsort -unique $changed] {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          unwire [$iterm getNet]
        }
      }
    }
    route_and_extract
    set gap [clock_gap]
    puts [format "eco: fine step, clk ends %.1f ps after clk_cfg" $gap]
  }
}

# hold buffers that the extracted wires do not need
# Hold repair before routing pads data inputs on estimated wires, and setup
# repair resizes their paths afterwards, so that some hold buffers end up on
# paths that keep hold without them. A hold buffer whose chain reaches only
# register data inputs is taken out when the worst of those inputs keeps the
# ECO's hold margin at the fast corner with every hold buffer on its path
# taken out, in both modes. Buffers on scan and SRAM inputs stay.
proc hold_buffer_ends {inst} {
  set ends {}
  set nets [list [[$inst findITerm Y] getNet]]
  for {set depth 0} {$depth < 32 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[regexp {^(BUF|HB|INV)} $master]} {
          lappend next [[$load findITerm Y] getNet]
        } elseif {[regexp {^(DFF|SDF)} $master] && [[$iterm getMTerm] getName] eq "D"} {
          lappend ends "[$load getName]/D"
        } else {
          return {}
        }
      }
    }
    set nets $next
  }
  return $ends
}

proc slack_without_hold_buffers {end} {
  set worst ""
  foreach path [find_timing_paths -path_delay min -to [get_pins $end] -scenes fast -group_path_count 1] {
    set buffer_delay 0.0
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set cell [get_cells -quiet -of_objects $pin]
      if {$previous ne "" && $cell ne "" && [regexp {^(hold|eco_hold)[0-9_]} [get_full_name $cell]]
          && [get_property $pin direction] eq "output"} {
        set buffer_delay [expr {$buffer_delay + [get_property $point arrival] - [get_property $previous arrival]}]
      }
      set previous $point
    }
    set worst [expr {[get_property $path slack] - $buffer_delay}]
  }
  return $worst
}

proc remove_hold_buffer {inst} {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  set loads [lmap iterm [$output_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
  }
  unwire $output_net
  odb::dbNet_destroy $output_net
  unwire $input_net
}

proc unneeded_hold_buffers {margin} {
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(hold|eco_hold)[0-9_]} [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set ends [hold_buffer_ends $inst]
    if {[llength $ends] == 0} {
      continue
    }
    set keep 0
    foreach end $ends {
      set without [slack_without_hold_buffers $end]
      if {$without eq "" || $without < $margin} {
        set keep 1
        break
      }
    }
    if {!$keep} {
      lappend candidates [$inst getName]
    }
  }
  return $candidates
}

# Sign-off has read a path from clk_cfg into clk 5 ps shorter than the
# flow's extraction after such a removal, so a buffer goes only where its
# path keeps three times the flow's hold margin.
set recovery_margin [expr {3 * $::env(HOLD_SLACK_MARGIN)}]
read_constraints
set func_unneeded [unneeded_hold_buffers $recovery_margin]
read_shift_constraints
set shift_unneeded [unneeded_hold_buffers $recovery_margin]
read_constraints
set unneeded [lmap name $func_unneeded {
  if {[lsearch -exact $shift_unneeded $name] < 0} continue
  set name
}]
puts "eco: [llength $unneeded] hold buffers are not needed on the extracted wires"
set block [ord::get_db_block]
foreach name $unneeded {
  remove_hold_buffer [$block findInst $name]
}
if {[llength $unneeded] > 0} {
  route_and_extract
}

# hold at the scan inputs in shift, on extracted wires
# The shift constraints time each scan input against both clocks, and the
# flow repairs that hold on estimated wires. A flop that misses once the
# layout is extracted gets buffers ahead of its scan input, one a round
# until it clears the margin, because a single buffer has left such a path
# short of hold in sign-off. The nets that a buffer splits are read without
# their wires until they are routed again, which errs towards more buffers.
# A layout may keep a wider margin there (ECO_SCAN_HOLD_MARGIN, ps).
read_shift_constraints
set scan_margin $margin
if {[info exists ::env(ECO_SCAN_HOLD_MARGIN)]} {
  set scan_margin $::env(ECO_SCAN_HOLD_MARGIN)
}
set misses [scan_port_misses $scan_margin]
for {set round 0} {$round < 3 && [llength $misses] > 0} {incr round} {
  puts "eco: [llength $misses] scan inputs within $scan_margin ps of a hold miss: $misses"
  foreach pin $misses {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $pin] -buffer_name eco_hold -net_name eco_hold
  }
  set misses [scan_port_misses $scan_margin]
}

# slew on the scan_en tree, on extracted wires
# Its tree is repaired at placement with the constant lifted (flow/post_resize.tcl),
# and no later repair sees it, so routes that grew since are repaired here.
set scan_enables [scan_enable_pins]
unset_case_analysis $scan_enables
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 1 $scan_enables
detailed_placement
check_placement
global_route -end_incremental
global_connect
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter 64 -verbose 1

# setup on extracted wires
# Register copies are made only on the free-running clocks, so the paths
# from gated registers with many loads, such as a bank update unit's offset
# into its write data, keep their fan-out. They are repaired here on the
# extracted layout. The flow's extraction reads setup more than 10 ps worse
# than sign-off's on these paths, and hold is held to the ECO's margin.
# Every net on a cell that the repair resizes, moves or adds is routed again.
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
read_constraints
set before [cell_states]
global_route -start_incremental
# With HOLD_MISSED_ONLY, the repairs before routing mend only the ends that
# miss on estimates, and the ends that routing leaves under the ECO's margin
# are mended here on the extracted wires, ahead of the setup repair, which
# then keeps that margin.
source [file join [file dirname [info script]] repair_options.tcl]
# A layout may keep a wider hold margin here (ECO_HOLD_MARGIN, ps).
set hold_margin $margin
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set hold_margin $::env(ECO_HOLD_MARGIN)
}
if {[::hold_missed_only]} {
  with_hold_cells {repair_timing -hold -hold_margin $hold_margin -hold_missed_only -verbose}
}
repair_timing -setup -setup_margin 15 -hold_margin $hold_margin -verbose
detailed_placement
set block [ord::get_db_block]
set rerouted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      unwire $net
      incr rerouted
    }
  }
}
puts "eco: setup repair on extracted wires, $rerouted nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter 64 -verbose 1
read_shift_constraints
filler_placement $::env(FILL_CELLS)
global_connect

# the result, extracted again
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
puts "eco: shift, [llength [scan_port_misses 0]] scan inputs miss hold"
puts [format "eco: clk ends %.1f ps after clk_cfg at the slow corner" [clock_gap]]
report_clock_tree "after the ECO"
report_sram_clocks "after the ECO"
report_worst_slack -min
unset_case_analysis $scan_enables
report_check_types -max_slew -violators
read_constraints
report_worst_slack -max
report_worst_slack -min
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
