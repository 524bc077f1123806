set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

proc signal_pins {inst} {
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input $iterm
    } elseif {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  return [list $input $output]
}

# nets of a clock tree, through its buffers
proc clock_tree_nets {root} {
  set nets {}
  set frontier [list $root]
  while {[llength $frontier] > 0} {
    set frontier [lassign $frontier net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]
          || [string match sram_clock_buffer* [$inst getName]]} {
        continue
      }
      set output [lindex [signal_pins $inst] 1]
      if {$output ne "" && [$output getNet] ne "NULL"} {
        lappend frontier [$output getNet]
      }
    }
  }
  return $nets
}

proc tap_arrival {iterm corner} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set found [clock_pin_latency $pin $corner 0.0]
  if {$found eq ""} {
    utl::error FLW 753 "no clock arrival at [get_full_name $pin]"
  }
  return [lindex $found 1]
}

# point beside the clock pin, just outside the macro
proc pin_approach {macro pin} {
  set step [expr {2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  lassign [$pin getAvgXY] found x y
  set box [$macro getBBox]
  set gaps [dict create \
    left [expr {$x - [$box xMin]}] right [expr {[$box xMax] - $x}] \
    bottom [expr {$y - [$box yMin]}] top [expr {[$box yMax] - $y}]]
  set side [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
  switch $side {
    left { set x [expr {[$box xMin] - $step}] }
    right { set x [expr {[$box xMax] + $step}] }
    bottom { set y [expr {[$box yMin] - $step}] }
    top { set y [expr {[$box yMax] + $step}] }
  }
  return [list $x $y]
}

# a chain of buffers from a tap on the tree to the SRAM clock pin
# The last buffer stands beside the pin, which is the largest load. With more
# than one stage, the first stands at the tap, so that the tree net gains no
# more than a pin, and the rest are spread evenly between them.
proc build_clock_chain {name pin tap approach stages master} {
  set block [ord::get_db_block]
  lassign [$tap getAvgXY] found tap_x tap_y
  lassign $approach end_x end_y
  set source [$tap getNet]
  set chain {}
  for {set stage 0} {$stage < $stages} {incr stage} {
    set share [expr {$stages == 1 ? 1.0 : double($stage) / ($stages - 1)}]
    set buffer [odb::dbInst_create $block $master "${name}_$stage"]
    if {[info exists ::env(SRAM_CLOCK_PATH)] && $::env(SRAM_CLOCK_PATH) eq "ell"} {
      # along the tap's row to the pin's channel, then along the channel, so
      # that no buffer of the chain falls on a macro
      set run_x [expr {abs($end_x - $tap_x)}]
      set run [expr {($run_x + abs($end_y - $tap_y)) * $share}]
      if {$run <= $run_x} {
        set x [expr {$tap_x + ($end_x >= $tap_x ? $run : -$run)}]
        set y $tap_y
      } else {
        set x $end_x
        set y [expr {$tap_y + ($end_y >= $tap_y ? $run - $run_x : $run_x - $run)}]
      }
      $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    } else {
      $buffer setLocation [expr {round($tap_x + ($end_x - $tap_x) * $share)}] \
        [expr {round($tap_y + ($end_y - $tap_y) * $share)}]
    }
    $buffer setPlacementStatus PLACED
    lassign [signal_pins $buffer] input output
    $input connect $source
    set source [odb::dbNet_create $block "[string map {_buffer {}} $name]_$stage"]
    $source setSigType CLOCK
    $output connect $source
    lappend chain $buffer
  }
  $pin connect $source
  return $chain
}

proc remove_clock_chain {pin chain} {
  $pin disconnect
  foreach buffer $chain {
    set net [[lindex [signal_pins $buffer] 1] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

# Each stage is stepped up in size until the slew at its load meets the goal.
proc size_clock_chain {chain masters slew_goal} {
  for {set round 0} {$round < [llength $masters]} {incr round} {
    estimate_parasitics -placement
    set resized 0
    foreach buffer $chain {
      set output [lindex [signal_pins $buffer] 1]
      set worst 0.0
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          set load [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
          set worst [expr {max($worst, [get_property $load slew_max])}]
        }
      }
      set size [lsearch -exact $masters [$buffer getMaster]]
      if {$worst > $slew_goal && $size < [llength $masters] - 1} {
        $buffer swapMaster [lindex $masters $size+1]
        set resized 1
      }
    }
    if {!$resized} {
      break
    }
  }
  estimate_parasitics -placement
}

# goals, before hold repair
# The SRAMs need 50 ps of hold at every corner, while their write paths have
# hundreds of ps of setup slack at the slow corner. Each SRAM is clocked early
# enough to meet hold at its inputs at the fast corner with four times the
# repair margin, which covers the change from placement estimates to routed
# wires. The write paths keep a wide floor for routing and the repairs. The
# read paths, which an earlier clock only helps, keep the block's setup target.
# The slew goal, at the slow corner, stays well inside sign-off's 60 ps at TT.
# A tap farther than a few um from the pin gets a buffer at each end and one
# for every 60 um between them.
# A layout may give the chains a longer reach and a lower write floor
# (SRAM_CLOCK_REACH: most stages, um a stage, trials; SRAM_CLOCK_WRITE_FLOOR
# in ps), a floor of its own for the chip enable (SRAM_CLOCK_ENABLE_FLOOR, ps),
# a larger first size for its long chains (SRAM_CLOCK_MIN_BUFFER: stages and
# size), and taps on the chains built before (SRAM_CLOCK_SHARE), where its
# SRAMs stand far from every early tree net.
set hold_goal [expr {4.0 * $::env(HOLD_SLACK_MARGIN)}]
set write_floor 100.0
if {[info exists ::env(SRAM_CLOCK_WRITE_FLOOR)]} {
  set write_floor [expr {double($::env(SRAM_CLOCK_WRITE_FLOOR))}]
}
set read_floor 20.0
set slew_goal 35.0
set near_tap [expr {15 * $unit}]
set stage_length [expr {60 * $unit}]
set max_stages 4
set max_trials 6
if {[info exists ::env(SRAM_CLOCK_REACH)]} {
  lassign $::env(SRAM_CLOCK_REACH) max_stages stage_um max_trials
  set stage_length [expr {round($stage_um * $unit)}]
}

# the flow sources this file inside a procedure, so what the procedures below read is global
set ::enable_floor ""
if {[info exists ::env(SRAM_CLOCK_ENABLE_FLOOR)]} {
  set ::enable_floor [expr {double($::env(SRAM_CLOCK_ENABLE_FLOOR))}]
}

proc clock_goal_margin {figures hold_goal write_floor read_floor} {
  set margin [dict with figures {
    expr {min($hold_in - $hold_goal, $setup_in - $write_floor, $setup_read - $read_floor)}
  }]
  if {[dict exists $figures setup_enable]} {
    set margin [expr {min($margin, [dict get $figures setup_enable] - $::enable_floor)}]
  }
  return $margin
}

# the tree's own buffer sizes, smallest first
if {![regexp -- {-buf_list \{([^\}]+)\}} $::env(CTS_ARGS) -> sizes]} {
  utl::error FLW 754 "CTS_ARGS names no -buf_list"
}
set masters [lsort -command {apply {{a b} {expr {[$a getWidth] - [$b getWidth]}}}} \
  [lmap size $sizes {[ord::get_db] findMaster $size}]]
set ::chain_sizes_all $masters
set ::long_stages ""
set ::long_masters $masters
if {[info exists ::env(SRAM_CLOCK_MIN_BUFFER)]} {
  lassign $::env(SRAM_CLOCK_MIN_BUFFER) ::long_stages long_size
  set first [lsearch -exact [lmap master $masters {$master getName}] $long_size]
  if {$first >= 0} {
    set ::long_masters [lrange $masters $first end]
  } elseif {[regexp -- {-root_buf ([^ ]+)} $::env(CTS_ARGS) -> root_size] && $root_size eq $long_size} {
    set ::long_masters [list [[ord::get_db] findMaster $long_size]]
  } else {
    utl::error FLW 796 "SRAM_CLOCK_MIN_BUFFER $long_size is neither in the tree's -buf_list nor its root buffer"
  }
}
proc chain_masters {stages} {
  if {$::long_stages ne "" && $stages >= $::long_stages} {
    return $::long_masters
  }
  return $::chain_sizes_all
}
# nets of the chains built so far, but for each chain's last, which later SRAMs may tap
set chain_taps {}

read_constraints
estimate_parasitics -placement
set means [dict create]

# SRAM_CLOCK_ORDER = descending takes the SRAMs by name from the last, so
# that the queues and each bank's lower half, nearer the tree's trunk, come
# first, and each bank's upper half may tap its lower half's chain.
set sram_order $::sram_clocks
if {[info exists ::env(SRAM_CLOCK_ORDER)] && $::env(SRAM_CLOCK_ORDER) eq "descending"} {
  set sram_order [lsort -index 0 -decreasing $::sram_clocks]
}
set index 0
foreach entry $sram_order {
  lassign $entry name net_name
  set macro [$block findInst $name]
  set pin [macro_clock_pin $macro]
  set root [$block findNet $net_name]
  set approach [pin_approach $macro $pin]
  lassign $approach approach_x approach_y

  # taps: the pin of each tree net nearest to the SRAM, the root net aside,
  # which the insertion match of the two trees keeps to itself
  set taps {}
  foreach net [concat [clock_tree_nets $root] $chain_taps] {
    if {$net eq $root} {
      continue
    }
    set nearest ""
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      set distance [expr {abs($x - $approach_x) + abs($y - $approach_y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $iterm
        set nearest_distance $distance
      }
    }
    set stages 1
    if {$nearest_distance > $near_tap} {
      set stages [expr {1 + int(ceil(double($nearest_distance) / $stage_length))}]
    }
    if {$stages <= $max_stages} {
      lappend taps [dict create iterm $nearest distance $nearest_distance stages $stages \
        slow [tap_arrival $nearest slow] fast [tap_arrival $nearest fast]]
    }
  }
  if {[llength $taps] == 0} {
    utl::error FLW 758 "no tap of the $net_name tree within reach of $name"
  }

  # The first trial is the nearest tap. Each later one is the tap whose
  # arrival, with the stage delay of the trial before, is predicted to meet
  # the goals, and the latest of those: hold at the fast corner and read setup
  # bound the arrival from above, write setup from below. Where none is
  # predicted to meet them, the earliest tap that write setup allows is tried.
  # Once a trial meets them, only later taps are tried.
  set tap ""
  foreach candidate $taps {
    if {$tap eq "" || [dict get $candidate distance] < [dict get $tap distance]} {
      set tap $candidate
    }
  }
  set trials {}
  set chain {}
  for {set trial 0} {$trial < $max_trials} {incr trial} {
    if {[llength $chain] > 0} {
      remove_clock_chain $pin $chain
    }
    set chain_sizes [chain_masters [dict get $tap stages]]
    set chain [build_clock_chain sram_clock_buffer_$index $pin [dict get $tap iterm] $approach \
      [dict get $tap stages] [lindex $chain_sizes 0]]
    size_clock_chain $chain $chain_sizes $slew_goal
    set figures [sram_clock_figures $macro means]
    set margin [clock_goal_margin $figures $hold_goal $write_floor $read_floor]
    lappend trials [list $tap $figures [lmap buffer $chain {$buffer getMaster}] $margin]
    puts "sram clock: trial [format_sram_clock $name $figures],\
      from [[[dict get $tap iterm] getNet] getName] in [llength $chain] stages"

    set stage_slow [expr {([dict get $figures arrival_slow] - [dict get $tap slow]) / [dict get $tap stages]}]
    set stage_fast [expr {([dict get $figures arrival_fast] - [dict get $tap fast]) / [dict get $tap stages]}]
    dict with figures {
      set latest_fast [expr {$arrival_fast + $hold_in - $hold_goal}]
      set latest_slow [expr {$arrival_slow + $setup_read - $read_floor}]
      set earliest_slow [expr {$arrival_slow - $setup_in + $write_floor}]
      set current_slow $arrival_slow
    }
    if {[dict exists $figures setup_enable]} {
      set earliest_slow [expr {max($earliest_slow, \
        [dict get $figures arrival_slow] - [dict get $figures setup_enable] + $::enable_floor)}]
    }
    set tried [lmap entry $trials {lindex $entry 0}]
    set fitting {}
    set allowed {}
    foreach candidate $taps {
      if {$candidate in $tried} {
        continue
      }
      set slow [expr {[dict get $candidate slow] + [dict get $candidate stages] * $stage_slow}]
      set fast [expr {[dict get $candidate fast] + [dict get $candidate stages] * $stage_fast}]
      if {$slow < $earliest_slow || ($margin >= 0 && $slow <= $current_slow)} {
        continue
      }
      lappend allowed [list $slow $candidate]
      if {$fast <= $latest_fast && $slow <= $latest_slow} {
        lappend fitting [list $slow $candidate]
      }
    }
    if {[llength $fitting] > 0} {
      set tap [lindex [lsort -real -index 0 -decreasing $fitting] 0 1]
    } elseif {[llength $allowed] > 0 && $margin < 0} {
      set tap [lindex [lsort -real -index 0 $allowed] 0 1]
    } else {
      break
    }
  }

  # the latest trial that met the goals, else the one that missed least
  # With SRAM_CLOCK_EARLY_TIES set, of the trials that miss, those within that
  # many ps of the least miss count as equal, and the earliest of them at the
  # fast corner is taken, since a later clock of the writing registers
  # (flow/write_delay.tcl) then gains its lead from there.
  set best ""
  foreach entry $trials {
    lassign $entry candidate figures chain_masters margin
    set arrival [dict get $figures arrival_slow]
    if {$best eq "" || ($margin >= 0 && ($best_margin < 0 || $arrival > $best_arrival))
        || ($best_margin < 0 && $margin > $best_margin)} {
      set best $entry
      set best_margin $margin
      set best_arrival $arrival
    }
  }
  if {$best_margin < 0 && [info exists ::env(SRAM_CLOCK_EARLY_TIES)]} {
    set least_miss $best_margin
    foreach entry $trials {
      lassign $entry candidate figures chain_masters margin
      if {$margin >= $least_miss - $::env(SRAM_CLOCK_EARLY_TIES)
          && [dict get $figures arrival_fast] < [dict get [lindex $best 1] arrival_fast]} {
        set best $entry
        set best_margin $margin
      }
    }
  }
  if {$best ne [lindex $trials end]} {
    remove_clock_chain $pin $chain
    lassign $best tap figures chain_masters
    set chain [build_clock_chain sram_clock_buffer_$index $pin [dict get $tap iterm] $approach \
      [dict get $tap stages] [lindex $masters 0]]
    foreach buffer $chain master $chain_masters {
      $buffer swapMaster $master
    }
  }
  if {$best_margin < 0} {
    utl::warn FLW 759 [format "%s misses the clock goals by %.1f ps" $name [expr {-$best_margin}]]
  }
  puts "sram clock: $name from [[[dict get $tap iterm] getNet] getName] in [llength $chain] stages\
    ([join [lmap buffer $chain {[$buffer getMaster] getName}] {, }])"
  if {[info exists ::env(SRAM_CLOCK_SHARE)] && $::env(SRAM_CLOCK_SHARE)} {
    foreach buffer [lrange $chain 0 end-1] {
      lappend chain_taps [[lindex [signal_pins $buffer] 1] getNet]
    }
  }
  incr index
}

detailed_placement
estimate_parasitics -placement
report_sram_clocks "after the SRAM clocks"
