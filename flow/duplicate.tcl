proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc inverting {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  if {$cell eq ""} {
    return ""
  }
  if {[get_property $cell is_buffer]} {
    return 0
  }
  if {[get_property $cell is_inverter]} {
    return 1
  }
  return ""
}

# loads behind the buffers and inverters of a net, with their polarity
# A tree that reaches a port or a cell marked dont_touch is left as it is.
proc walk_fanout {net polarity sinks_name cells_name} {
  upvar 1 $sinks_name sinks $cells_name cells
  if {[llength [$net getBTerms]] > 0 || [$net isDoNotTouch]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set invert [inverting $inst]
    if {$invert eq ""} {
      lappend sinks [list $iterm $polarity]
      continue
    }
    set output [output_of $inst]
    if {[$inst isDoNotTouch] || $output eq "NULL" || [$output getNet] eq "NULL"} {
      return 0
    }
    lappend cells $inst
    if {![walk_fanout [$output getNet] [expr {$polarity ^ $invert}] sinks cells]} {
      return 0
    }
  }
  return 1
}

proc sink_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc nearest {point centers} {
  set best 0
  set best_distance inf
  set index 0
  foreach center $centers {
    set distance [distance $point $center]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

proc settle_centers {points centers} {
  for {set pass 0} {$pass < 20} {incr pass} {
    set members [lrepeat [llength $centers] {}]
    foreach point $points {
      set cluster [nearest $point $centers]
      lset members $cluster [concat [lindex $members $cluster] [list $point]]
    }
    set moved {}
    foreach center $centers group $members {
      lappend moved [expr {[llength $group] ? [centroid $group] : $center}]
    }
    if {$moved eq $centers} {
      break
    }
    set centers $moved
  }
  return [list $centers [lmap group $members {llength $group}]]
}

# k-means on the load pins
# The seeds are the load nearest the driver and then, one by one, the load farthest from the seeds so
# far, so that every run gives the same clusters. Such seeds can be outliers, so clusters of fewer than
# min_size loads are given up and their loads taken by the others.
proc cluster_loads {points count origin min_size} {
  set centers [list [lindex $points [nearest $origin $points]]]
  while {[llength $centers] < $count} {
    set farthest 0
    set farthest_distance -1
    set index 0
    foreach point $points {
      set distance [distance $point [lindex $centers [nearest $point $centers]]]
      if {$distance > $farthest_distance} {
        set farthest $index
        set farthest_distance $distance
      }
      incr index
    }
    lappend centers [lindex $points $farthest]
  }
  lassign [settle_centers $points $centers] centers sizes
  set kept [lmap center $centers size $sizes {
    if {$size < $min_size} continue
    set center
  }]
  if {[llength $kept] > 0 && [llength $kept] < [llength $centers]} {
    lassign [settle_centers $points $kept] centers sizes
  }
  return $centers
}

proc place_near {inst point} {
  set master [$inst getMaster]
  $inst setLocation [expr {[lindex $point 0] - [$master getWidth] / 2}] \
    [expr {[lindex $point 1] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc unique_name {block name} {
  set candidate $name
  set index 1
  while {[$block findInst $candidate] ne "NULL" || [$block findNet $candidate] ne "NULL"} {
    set candidate ${name}_$index
    incr index
  }
  return $candidate
}

# time from an output pin to the first logic input on the worst path through it
proc fanout_delay {pin} {
  set path [lindex [find_timing_paths -through $pin -path_delay max] 0]
  set start ""
  foreach point [get_property $path points] {
    set point_pin [get_property $point pin]
    if {[get_full_name $point_pin] eq [get_full_name $pin]} {
      set start [get_property $point arrival]
      continue
    }
    if {$start eq "" || [get_property $point_pin direction] ne "input"} {
      continue
    }
    set cell [lindex [get_lib_cells */[get_property [get_property $point_pin instance] ref_name]] 0]
    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
      return [expr {[get_property $point arrival] - $start}]
    }
  }
  return 0
}

# buffer or inverter for a set of loads
proc add_driver {block master name input_net pins supplies {point ""}} {
  set inst [odb::dbInst_create $block $master [unique_name $block $name]]
  if {$point eq ""} {
    set point [centroid [lmap iterm $pins {sink_location $iterm}]]
  }
  place_near $inst $point
  set net_name [unique_name $block [$input_net getName]_[lindex [split $name _] end]]
  set output_net [odb::dbNet_create $block $net_name]
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
      foreach supply [$supplies getITerms] {
        if {[[$supply getMTerm] getSigType] eq $type} {
          $iterm connect [$supply getNet]
        }
      }
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output_net
    } else {
      $iterm connect $input_net
    }
  }
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $output_net
  }
}

# strongest unbarred cell whose name differs from the master's in the drive strength alone
proc strongest_of {master} {
  set pattern [regsub {x[0-9]+_} [$master getName] {x*_}]
  set strongest $master
  set area 0
  foreach cell [get_lib_cells */$pattern] {
    if {![get_property $cell dont_use] && [get_property $cell area] > $area} {
      set strongest [[ord::get_db] findMaster [get_name $cell]]
      set area [get_property $cell area]
    }
  }
  return $strongest
}

proc slack_text {slack} {
  if {$slack eq "inf"} {
    return "-"
  }
  return [format %.1f $slack]
}

# scan inputs and the gates before the scan outputs carry no function in mission mode
proc scan_sink {iterm} {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return 1
  }
  return [string match scan_out_gate_* [[$iterm getInst] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# net behind the buffers that drive a net
proc source_net {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "" || [inverting [$driver getInst]] ne "0"} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

proc net_text {net} {
  if {$net eq "NULL" || $net eq ""} {
    return "-"
  }
  return [string map {\\[ [ \\] ]} [$net getName]]
}

proc inst_text {inst} {
  return [string map {\\[ [ \\] ]} [$inst getName]]
}

# clock port of a register, through buffers, inverters and clock gates
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set cell [$driver getInst]
    set input [$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# enable of the clock gate that drives a register, if any
proc gate_enable {inst} {
  set driver [driver_of [source_net [[$inst findITerm CLK] getNet]]]
  if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return "-"
  }
  return [net_text [source_net [[[$driver getInst] findITerm ENA] getNet]]]
}

# flops of a chain in order, each with its scan input pin, traced from scan_in through buffers and inverters
proc trace_chain {block index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  while {1} {
    set found {}
    set frontier [list $net]
    for {set depth 0} {$depth < 16 && [llength $frontier] > 0} {incr depth} {
      set following {}
      foreach hop $frontier {
        foreach iterm [$hop getITerms] {
          if {[$iterm isOutputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found $iterm
          } elseif {[inverting $inst] ne "" && [[output_of $inst] getNet] ne "NULL"} {
            lappend following [[output_of $inst] getNet]
          }
        }
      }
      set frontier $following
    }
    if {[llength $found] != 1} {
      break
    }
    set iterm [lindex $found 0]
    lappend flops [list [$iterm getInst] $iterm]
    set net [[[$iterm getInst] findITerm QN] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  return $flops
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
write_verilog $::env(RESULTS_DIR)/4_0_before_copies.v

# The detailed placement step sets no cell bars, so they are set here for the repair below.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

source [file join [file dirname [info script]] stages.tcl]
set stage_pins [post_merge_stages]
set stage_of [dict create]
dict for {stage pins} $stage_pins {
  foreach pin $pins {
    dict set stage_of [get_full_name [get_property $pin instance]] $stage
  }
}
set stage_before [dict map {stage pins} $stage_pins {worst_slack $pins}]
set period [tcl::mathfunc::min {*}[lmap clock [all_clocks] {get_property $clock period}]]
set fanout_delay_limit [expr {0.1 * $period}]
set split_before [dict map {stage pins} $stage_pins {path_split $pins}]

# registers to copy
# A register is copied where its output is within 5% of the period of failing, its loads are many or
# far apart, and its worst path takes over a tenth of the period from its output to the first logic
# cell. Its data input must keep the 5% as well, because each copy adds a load to the net that drives
# it.
set slack_limit [expr {0.05 * $period}]
set fanout_limit 16
set spread_limit [expr {30 * $dbu}]
set candidates {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  set inst [$block findInst $name]
  if {[[$inst getMaster] getType] ne "CORE" || [$inst isDoNotTouch] || [string match spare_* $name]
      || [$inst findITerm D] eq "NULL"
      || [$inst findITerm SI] eq "NULL" || [[$inst findITerm SI] getNet] eq "NULL"} {
    continue
  }
  # A copy behind a clock gate would start apart from its original until the
  # gate first opens, and the equivalence checker's reset reaches only the
  # registers one step from the held inputs, so no proof can start where
  # the reset has opened every gate. Only registers on the free-running
  # clocks are copied.
  if {[gate_enable $inst] ne "-"} {
    continue
  }
  set output [output_of $inst]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set output_pin [get_pins $name/[[$output getMTerm] getName]]
  set slack [get_property $output_pin slack_max]
  if {![string is double -strict $slack] || $slack >= $slack_limit} {
    continue
  }
  if {[worst_slack [get_pins $name/D]] < $slack_limit} {
    continue
  }
  set sinks {}
  set cells {}
  if {![walk_fanout [$output getNet] 0 sinks cells]} {
    continue
  }
  set loads [lmap sink $sinks {
    if {[scan_sink [lindex $sink 0]]} continue
    set sink
  }]
  if {[llength $loads] < 2} {
    continue
  }
  set xs [lmap load $loads {lindex [sink_location [lindex $load 0]] 0}]
  set ys [lmap load $loads {lindex [sink_location [lindex $load 0]] 1}]
  set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
    - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] < $fanout_limit && $spread < $spread_limit} {
    continue
  }
  set fanout_delay [fanout_delay $output_pin]
  if {$fanout_delay < $fanout_delay_limit} {
    continue
  }
  lappend candidates [list $inst $name $output_pin $slack $sinks $cells $spread $fanout_delay]
}

# copies at the load clusters
# Each input of a copy but its scan input is on the same net as that input of the original, so the copy
# holds the original's value from the first clock edge on. An original that is far from all of its loads
# moves to its own cluster as well. The scan inputs and the scan output gates that hung on the old tree
# are driven by the original alone, whatever their polarity, because the chain trace counts inversions.
set loads_per_copy 32
set copies_limit 4
set direct_limit 4
set reach [expr {10 * $dbu}]
set loads_per_buffer 12
set copies {}
set placed_again {}
foreach candidate $candidates {
  lassign $candidate original sta_name output_pin slack sinks cells spread fanout_delay
  set loads [lmap sink $sinks {
    if {[scan_sink [lindex $sink 0]]} continue
    set sink
  }]
  set scan_sinks [lmap sink $sinks {
    if {![scan_sink [lindex $sink 0]]} continue
    lindex $sink 0
  }]
  set name [$original getName]
  set net [[output_of $original] getNet]
  set masters [dict create 0 "" 1 ""]
  foreach cell $cells {
    set invert [inverting $cell]
    set strongest [dict get $masters $invert]
    if {$strongest eq "" || [[$cell getMaster] getWidth] > [$strongest getWidth]} {
      dict set masters $invert [$cell getMaster]
    }
  }
  set points [lmap load $loads {sink_location [lindex $load 0]}]
  set count [expr {min($copies_limit, max(2, int(ceil([llength $loads] / double($loads_per_copy)))))}]
  set centers [cluster_loads $points $count [$original getLocation] $direct_limit]
  # Loads that lie close together give one cluster. Where they are many, they are cut into halves of
  # equal count across their longer side, so that each driver takes half the tree.
  if {[llength $centers] < 2 && [llength $loads] >= 2 * $fanout_limit} {
    set axis [expr {[tcl::mathfunc::max {*}[lmap point $points {lindex $point 0}]] \
      - [tcl::mathfunc::min {*}[lmap point $points {lindex $point 0}]] \
      < [tcl::mathfunc::max {*}[lmap point $points {lindex $point 1}]] \
      - [tcl::mathfunc::min {*}[lmap point $points {lindex $point 1}]]}]
    set sorted [lsort -integer -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    set centers [list [centroid [lrange $sorted 0 [expr {$half - 1}]]] [centroid [lrange $sorted $half end]]]
  }
  set count [llength $centers]
  if {$count < 2} {
    continue
  }
  set home [$original getLocation]
  set own [nearest $home $centers]
  set moved [expr {[distance $home [lindex $centers $own]] > $reach}]

  set groups [lrepeat $count {}]
  foreach load $loads {
    set cluster [nearest [sink_location [lindex $load 0]] $centers]
    lset groups $cluster [concat [lindex $groups $cluster] [list $load]]
  }
  set sink_slack [dict create]
  foreach iterm [lmap load $loads {lindex $load 0}] {
    dict set sink_slack $iterm [worst_slack [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
  }

  # old tree down
  foreach sink $sinks {
    [lindex $sink 0] disconnect
  }
  set dangling [lmap cell $cells {[output_of $cell] getNet}]
  foreach cell $cells {
    odb::dbInst_destroy $cell
  }
  foreach tree_net $dangling {
    odb::dbNet_destroy $tree_net
  }
  foreach iterm $scan_sinks {
    $iterm connect $net
  }

  # The original drives its own cluster without the old tree, so it takes the drive of its copies.
  set copy_master [strongest_of [$original getMaster]]
  $original swapMaster $copy_master
  set drivers {}
  set index 0
  set copy_number 0
  foreach center $centers group $groups {
    if {$index == $own} {
      set driver $original
      set driver_net $net
      if {$moved} {
        place_near $original $center
        lappend placed_again $original
      }
    } else {
      incr copy_number
      set driver [odb::dbInst_create $block $copy_master [unique_name $block ${name}_dup$copy_number]]
      foreach iterm [$original getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {![$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && $pin_name ne "SI"} {
          [$driver findITerm $pin_name] connect [$iterm getNet]
        }
      }
      if {[$original getRegion] ne "NULL"} {
        [$original getRegion] addInst $driver
      }
      place_near $driver $center
      set driver_net [odb::dbNet_create $block [unique_name $block [$net getName]_dup$copy_number]]
      [output_of $driver] connect $driver_net
      lappend placed_again $driver
    }
    # Each cluster gets a buffer, and an inverter for its inverted loads, for every 12 loads, of the
    # strongest kinds that the old tree used. The four loads with the least slack stay on the register,
    # as the repair before had left them, and a cluster of up to eight loads is driven by it alone.
    foreach polarity {0 1} suffix {buffer inverter} {
      set pins [lmap sink $group {
        if {[lindex $sink 1] != $polarity} continue
        lindex $sink 0
      }]
      if {[llength $pins] == 0} {
        continue
      }
      set master [dict get $masters $polarity]
      if {$polarity == 0} {
        if {$master eq "" || [llength $pins] <= 2 * $direct_limit} {
          set direct $pins
          set pins {}
        } else {
          set ranked [lmap iterm $pins {list $iterm [dict get $sink_slack $iterm]}]
          set ranked [lmap entry [lsort -real -index 1 $ranked] {lindex $entry 0}]
          set direct [lrange $ranked 0 [expr {$direct_limit - 1}]]
          set pins [lrange $ranked $direct_limit end]
        }
        foreach iterm $direct {
          $iterm connect $driver_net
        }
        if {[llength $pins] == 0} {
          continue
        }
      }
      set points [lmap iterm $pins {sink_location $iterm}]
      set parts [expr {int(ceil([llength $pins] / double($loads_per_buffer)))}]
      set part_centers [cluster_loads $points $parts $center 1]
      set parts [llength $part_centers]
      set part_pins [lrepeat $parts {}]
      foreach iterm $pins point $points {
        set part [nearest $point $part_centers]
        lset part_pins $part [concat [lindex $part_pins $part] [list $iterm]]
      }
      foreach part $part_pins {
        if {[llength $part] > 0} {
          add_driver $block $master [$driver getName]_$suffix $driver_net $part $original
        }
      }
    }
    lappend drivers [list $driver [llength $group]]
    incr index
  }
  lappend copies [list $original $sta_name $slack [llength $loads] [expr {$spread / double($dbu)}] \
    $fanout_delay $drivers $home]

  if {[dict exists $stage_of $sta_name]} {
    foreach driver $drivers {
      if {[lindex $driver 0] ne $original} {
        dict lappend stage_pins [dict get $stage_of $sta_name] [get_pins [[lindex $driver 0] getName]/D]
      }
    }
  }
}

foreach copy $copies {
  foreach driver [lindex $copy 6] {
    foreach iterm [[lindex $driver 0] getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      if {[$iterm getNet] eq "NULL" && ![$iterm isOutputSignal] && $pin_name ne "SI"} {
        utl::error FLW 761 "register copy [[lindex $driver 0] getName] has its pin $pin_name open"
      }
    }
  }
}

# copies on the scan chains
# Each copy, and each original that moved, goes behind a flop of a chain of its own clock domain, and no
# chain grows past its share of the domain, so that the lengths within a domain stay within one. A moved
# original leaves its old place first. The last flop of a chain is never chosen, which keeps the gate
# before the scan output and the rule on synchronizer stages as the stitch left them.
set chains {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  lappend chains [trace_chain $block $index]
}
set chain_domain [lmap chain $chains {clock_port [lindex $chain 0 0]}]
set chain_of [dict create]
set index 0
foreach chain $chains {
  foreach flop $chain {
    dict set chain_of [[lindex $flop 0] getName] $index
  }
  incr index
}
set chain_lengths_before [lmap chain $chains {llength $chain}]

foreach inst $placed_again {
  set name [$inst getName]
  if {![dict exists $chain_of $name]} {
    continue
  }
  set index [dict get $chain_of $name]
  set chain [lindex $chains $index]
  set position [lsearch -exact -index 0 $chain $inst]
  if {$position == [llength $chain] - 1} {
    continue
  }
  set scan_input [lindex $chain [expr {$position + 1}] 1]
  set before [[$inst findITerm SI] getNet]
  $scan_input disconnect
  $scan_input connect $before
  [$inst findITerm SI] disconnect
  lset chains $index [lreplace $chain $position $position]
  dict unset chain_of $name
}

# Every flop to place is matched with the chains of its domain by the distance from it to a flop of the
# chain and to that flop's successor, nearest pairs first, while each chain may still grow to its share.
set pending {}
foreach inst $placed_again {
  if {![dict exists $chain_of [$inst getName]]} {
    lappend pending $inst
  }
}
set room [dict create]
foreach domain [lsort -unique $chain_domain] {
  set total 0
  set count 0
  foreach chain $chains clock $chain_domain {
    if {$clock eq $domain} {
      incr total [llength $chain]
      incr count
    }
  }
  foreach inst $pending {
    if {[clock_port $inst] eq $domain} {
      incr total
    }
  }
  dict set room $domain [list [expr {$total / $count}] [expr {$total % $count}]]
}
# The flop before a copy drives its scan input, so only flops with the 5% margin at their output are taken.
set spare [dict create]
foreach chain $chains {
  foreach flop $chain {
    set inst [lindex $flop 0]
    set slack [get_property [get_pins [$inst getName]/QN] slack_max]
    if {![string is double -strict $slack] || $slack >= $slack_limit} {
      dict set spare $inst 1
    }
  }
}
set offers {}
foreach inst $pending {
  set domain [clock_port $inst]
  if {![dict exists $room $domain]} {
    utl::error FLW 762 "no scan chain on the clock of [$inst getName] ($domain)"
  }
  set here [$inst getLocation]
  set index 0
  foreach chain $chains clock $chain_domain {
    if {$clock eq $domain} {
      set best ""
      set best_distance inf
      foreach flop [lrange $chain 0 end-1] successor [lrange $chain 1 end] {
        if {![dict exists $spare [lindex $flop 0]]} {
          continue
        }
        set distance [expr {[distance $here [[lindex $flop 0] getLocation]] \
          + [distance $here [[lindex $successor 0] getLocation]]}]
        if {$distance < $best_distance} {
          set best [lindex $flop 0]
          set best_distance $distance
        }
      }
      lappend offers [list $inst $index $best $best_distance]
    }
    incr index
  }
}
set chain_links {}
foreach offer [lsort -real -index 3 $offers] {
  lassign $offer inst index neighbour distance
  set name [$inst getName]
  if {[dict exists $chain_of $name]} {
    continue
  }
  set domain [lindex $chain_domain $index]
  lassign [dict get $room $domain] share extra
  set length [llength [lindex $chains $index]]
  set full 0
  foreach chain $chains clock $chain_domain {
    if {$clock eq $domain && [llength $chain] > $share} {
      incr full
    }
  }
  if {$length + 1 > $share + 1 || ($length + 1 == $share + 1 && $full >= $extra)} {
    continue
  }
  set chain [lindex $chains $index]
  set position [lsearch -exact -index 0 $chain $neighbour]
  set scan_input [lindex $chain [expr {$position + 1}] 1]
  set scan_net [$scan_input getNet]
  $scan_input disconnect
  $scan_input connect [[$inst findITerm QN] getNet]
  [$inst findITerm SI] connect $scan_net
  lset chains $index [linsert $chain [expr {$position + 1}] [list $inst [$inst findITerm SI]]]
  dict set chain_of $name $index
  lappend chain_links [list $name $index $neighbour [expr {$distance / 2.0 / $dbu}]]
}
foreach inst $pending {
  if {![dict exists $chain_of [$inst getName]]} {
    utl::error FLW 764 "[$inst getName] found no place on a scan chain"
  }
}

# repair and legalization
# A copy far from the source of its data input can fail there. It is moved halfway back to where the
# original was, up to three times, until that input keeps the 5% again.
# The copies and the originals that moved join the scan_en branch of the original, which was buffered
# for the old place alone, so its constant is lifted for this repair as at placement.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
detailed_placement
estimate_parasitics -placement
for {set round 0} {$round < 3} {incr round} {
  set moved 0
  foreach copy $copies {
    lassign [lindex $copy 7] original_x original_y
    foreach driver [lindex $copy 6] {
      set inst [lindex $driver 0]
      lassign [$inst getLocation] x y
      if {abs($x - $original_x) + abs($y - $original_y) < $dbu
          || [worst_slack [get_pins [$inst getName]/D]] >= $slack_limit} {
        continue
      }
      $inst setLocation [expr {($x + $original_x) / 2}] [expr {($y + $original_y) / 2}]
      incr moved
    }
  }
  if {$moved == 0} {
    break
  }
  puts "register copies: $moved moved toward their originals"
  detailed_placement
  estimate_parasitics -placement
}
check_placement

write_verilog $::env(RESULTS_DIR)/4_0_copies.v
write_db $::env(RESULTS_DIR)/4_0_copies.odb
write_def $::env(RESULTS_DIR)/4_0_copies.def

# tables
set report [open $::env(REPORTS_DIR)/4_0_copies.rpt w]
puts $report "register copies, slow corner, estimated placement parasitics, ideal clocks"
set copy_count 0
foreach copy $copies {
  incr copy_count [expr {[llength [lindex $copy 6]] - 1}]
}
puts $report [format "%d registers copied %d times, slack limit %.1f ps, fan-out delay limit %.1f ps" \
  [llength $copies] $copy_count $slack_limit $fanout_delay_limit]
puts $report ""
puts $report [format "%-56s %5s %7s %7s %-16s %8s %8s  %s" original loads spread delay "loads after" \
  before after copies]
foreach copy $copies {
  lassign $copy original sta_name slack loads spread fanout_delay drivers
  set pins {}
  foreach driver $drivers {
    lappend pins [get_pins [[lindex $driver 0] getName]/[[[output_of [lindex $driver 0]] getMTerm] getName]]
  }
  set names [lmap driver $drivers {
    set driver_name [[lindex $driver 0] getName]
    if {$driver_name eq [$original getName]} continue
    string range $driver_name [string length [$original getName]] end
  }]
  puts $report [format "%-56s %5d %6.1fu %7.1f %-16s %8.1f %8.1f  %s" $sta_name $loads $spread \
    $fanout_delay [join [lmap driver $drivers {lindex $driver 1}] /] $slack [worst_slack $pins] \
    [join $names " "]]
}

# each copy against its original, with the nets behind their buffers
puts $report ""
puts $report "traced nets: data, clock, clock gate enable and scan enable behind buffers, then the scan input"
puts $report [format "%-62s %-12s %-12s %-12s %-12s %-12s %s" register data clock enable "scan enable" \
  "scan input" match]
set mismatches 0
foreach copy $copies {
  lassign $copy original sta_name slack loads spread fanout_delay drivers
  set reference {}
  foreach driver $drivers {
    set inst [lindex $driver 0]
    set nets [list [net_text [source_net [[$inst findITerm D] getNet]]] \
      [net_text [source_net [[$inst findITerm CLK] getNet]]] [gate_enable $inst] \
      [net_text [source_net [[$inst findITerm SE] getNet]]]]
    if {$inst eq $original} {
      set reference $nets
    }
  }
  foreach driver $drivers {
    set inst [lindex $driver 0]
    set nets [list [net_text [source_net [[$inst findITerm D] getNet]]] \
      [net_text [source_net [[$inst findITerm CLK] getNet]]] [gate_enable $inst] \
      [net_text [source_net [[$inst findITerm SE] getNet]]]]
    set match [expr {$inst eq $original ? "original" : ($nets eq $reference ? "same" : "differs")}]
    if {$match eq "differs"} {
      incr mismatches
    }
    puts $report [format "%-62s %-12s %-12s %-12s %-12s %-12s %s" [inst_text $inst] {*}$nets \
      [net_text [[$inst findITerm SI] getNet]] $match]
  }
}
if {$mismatches > 0} {
  utl::warn FLW 763 "$mismatches register copies differ from their originals in a traced net"
}

puts $report ""
puts $report "scan chains: [join [lmap length $chain_lengths_before {format %d $length}] /] flops before,\
  [join [lmap chain $chains {llength $chain}] /] after"
foreach link $chain_links {
  lassign $link name index neighbour distance
  puts $report [format "  %-62s chain %d behind %s, %.1f um on average" [string map {\\[ [ \\] ]} $name] $index \
    [inst_text $neighbour] $distance]
}

puts $report ""
puts $report [format "%5s  %-20s %9s %9s %9s %10s %10s %10s  %s" cycle unit endpoints before after "tree after" \
  "set before" "set after" "worst path after"]
foreach stage [stage_order $stage_pins] {
  set pins [dict get $stage_pins $stage]
  set repeaters_before [lindex [dict get $split_before $stage] 0]
  lassign [path_split $pins] repeaters startpoint endpoint
  puts $report [format "%5d  %-20s %9d %9s %9s %10.1f %10s %10s  %s to %s" {*}$stage [llength $pins] \
    [slack_text [dict get $stage_before $stage]] [slack_text [worst_slack $pins]] $repeaters \
    [expr {$repeaters_before >= $fanout_delay_limit ? "fan-out" : "logic"}] \
    [expr {$repeaters >= $fanout_delay_limit ? "fan-out" : "logic"}] $startpoint $endpoint]
}
close $report
