namespace eval scan_order {
  # Spare flops hang on the clk tree with their scan pins tied, and stay off the chains.
  proc is_scan_flop {inst} {
    return [expr {[$inst findITerm SI] ne "NULL" && [$inst findITerm CLK] ne "NULL" && [$inst findITerm QN] ne "NULL"
      && ![string match spare_* [$inst getName]]}]
  }

  proc passes_through {inst} {
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    return [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
  }

  proc output_net {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getNet]
      }
    }
    return NULL
  }

  proc driver_of {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getInst]
      }
    }
    return ""
  }

  # input port that a net comes from, through buffers, inverters and clock gates
  proc source_port {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [$bterm getName]
        }
      }
      set driver [driver_of $net]
      if {$driver eq ""} {
        return ""
      }
      set next NULL
      foreach pin {A CLK} {
        set iterm [$driver findITerm $pin]
        if {$iterm ne "NULL"} {
          set next [$iterm getNet]
          break
        }
      }
      set net $next
    }
    return ""
  }

  # scan inputs behind a net and the buffers and inverters that it drives
  proc scan_inputs_behind {net} {
    set found {}
    set frontier [list $net]
    for {set depth 0} {$depth < 16 && [llength $frontier] > 0} {incr depth} {
      set following {}
      foreach hop $frontier {
        foreach iterm [$hop getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          if {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop $inst]} {
            lappend found $iterm
          } elseif {[passes_through $inst] && [output_net $inst] ne "NULL"} {
            lappend following [output_net $inst]
          }
        }
      }
      set frontier $following
    }
    return $found
  }

  # flops of chain k in order, the net on its first scan input, and the gate input that ends it
  proc trace {block index} {
    set head [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    set net $head
    while {1} {
      set found [scan_inputs_behind $net]
      if {[llength $found] != 1} {
        break
      }
      set inst [[lindex $found 0] getInst]
      if {[llength $flops] == 0} {
        set head [[lindex $found 0] getNet]
      }
      lappend flops $inst
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL" || [llength $flops] > 100000} {
        break
      }
    }
    if {[llength $flops] == 0} {
      utl::error FLW 761 "scan chain $index has no flop behind scan_in\[$index\]"
    }

    # back from the port through buffers to the gate, and into the gate on the chain's side
    set net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set gate ""
    for {set depth 0} {$depth < 16} {incr depth} {
      set driver [driver_of $net]
      if {$driver eq ""} {
        break
      }
      if {![passes_through $driver]} {
        set gate $driver
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    set last_output [[[lindex $flops end] findITerm QN] getNet]
    set tail ""
    if {$gate ne ""} {
      foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set source [$iterm getNet]
        for {set depth 0} {$depth < 16 && $source ne $last_output} {incr depth} {
          set driver [driver_of $source]
          if {$driver eq "" || ![passes_through $driver]} {
            break
          }
          set source [[$driver findITerm A] getNet]
        }
        if {$source eq $last_output} {
          set tail $iterm
        }
      }
    }
    if {$tail eq ""} {
      utl::error FLW 762 "scan chain $index: no gate between [[lindex $flops end] getName] and scan_out\[$index\]"
    }
    return [list $flops $head $tail]
  }

  proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
  }

  # scan flops and the nets below them in the clock tree, keyed by clock net
  proc collect {net} {
    variable below
    variable centers
    set flops {}
    set nets {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "CLK" && [is_scan_flop $inst]} {
        lappend flops $inst
      } elseif {[output_net $inst] ne "NULL" && ([passes_through $inst] || [[output_net $inst] getSigType] eq "CLOCK")} {
        lappend nets [output_net $inst]
      }
    }
    set all $flops
    foreach child $nets {
      lappend all {*}[collect $child]
    }
    dict set below $net [list $flops $nets]
    set x 0.0
    set y 0.0
    foreach inst $all {
      lassign [location $inst] flop_x flop_y
      set x [expr {$x + $flop_x}]
      set y [expr {$y + $flop_y}]
    }
    if {[llength $all] > 0} {
      dict set centers $net [list [expr {$x / [llength $all]}] [expr {$y / [llength $all]}]]
    }
    return $all
  }

  # flops in the order of a walk down the tree: at each net, its flops and the subtrees below it are
  # taken nearest first from where the walk stands
  proc walk {net point_name} {
    variable below
    variable centers
    upvar 1 $point_name point
    lassign [dict get $below $net] flops nets
    set items {}
    foreach inst $flops {
      lappend items [list flop $inst [location $inst]]
    }
    foreach child $nets {
      if {[dict exists $centers $child]} {
        lappend items [list tree $child [dict get $centers $child]]
      }
    }
    set order {}
    while {[llength $items] > 0} {
      set best 0
      set best_distance inf
      set index 0
      foreach item $items {
        set gap [distance $point [lindex $item 2]]
        if {$gap < $best_distance} {
          set best $index
          set best_distance $gap
        }
        incr index
      }
      lassign [lindex $items $best] kind object center
      set items [lreplace $items $best $best]
      if {$kind eq "flop"} {
        lappend order $object
        set point $center
      } else {
        lappend order {*}[walk $object point]
      }
    }
    return $order
  }

  # cut a list into parts whose sizes differ by one at most
  proc split_even {items parts} {
    set result {}
    set count [llength $items]
    set start 0
    for {set part 0} {$part < $parts} {incr part} {
      set end [expr {($part + 1) * $count / $parts}]
      lappend result [lrange $items $start [expr {$end - 1}]]
      set start $end
    }
    return $result
  }

  # buffers and inverters left driving nothing, from a net back to a driver that still has loads
  proc remove_unloaded {block name} {
    set net [$block findNet $name]
    while {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          return
        }
      }
      if {[llength [$net getBTerms]] > 0} {
        return
      }
      set driver [driver_of $net]
      if {$driver eq "" || ![passes_through $driver] || [$driver isDoNotTouch]} {
        return
      }
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      set net $input
    }
  }

  # wire length of the chains from each driver's flop to the next scan input, as the crow flies in x and y
  proc chain_length {chains} {
    set total 0
    foreach chain $chains {
      set previous ""
      foreach inst $chain {
        if {$previous ne ""} {
          incr total [distance [location $previous] [location $inst]]
        }
        set previous $inst
      }
    }
    return $total
  }

  # hops between flops on one leaf net, and the worst rise of clock arrival at the fast corner along a hop
  proc hop_figures {chains arrival} {
    set same 0
    set worst -inf
    set late 0
    foreach chain $chains {
      set previous ""
      foreach inst $chain {
        if {$previous ne ""} {
          if {[[$previous findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
            incr same
          }
          set rise [expr {[dict get $arrival [$inst getName]] - [dict get $arrival [$previous getName]]}]
          set worst [expr {max($worst, $rise)}]
          if {$rise > 5.0} {
            incr late
          }
        }
        set previous $inst
      }
    }
    return [list $same $worst $late]
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# chains as stitched at placement
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
set old_chains {}
set heads {}
set tails {}
set domain_chains {}
set flop_count 0
for {set index 0} {$index < $chain_count} {incr index} {
  lassign [scan_order::trace $block $index] flops head tail
  set clocks [lsort -unique [lmap inst $flops {scan_order::source_port [[$inst findITerm CLK] getNet]}]]
  if {[llength $clocks] != 1 || [lindex $clocks 0] eq ""} {
    utl::error FLW 763 "scan chain $index is clocked from {$clocks}, not from one clock port"
  }
  lappend old_chains $flops
  lappend heads $head
  lappend tails $tail
  dict lappend domain_chains [lindex $clocks 0] $index
  incr flop_count [llength $flops]
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[scan_order::is_scan_flop $inst]} {
    incr scan_flops
  }
}
if {$flop_count != $scan_flops} {
  utl::error FLW 764 "the scan chains hold $flop_count of $scan_flops scan flops"
}

# synchronizer first stages, which never end a chain
set first_stages {}
foreach flops $old_chains {
  foreach inst $flops {
    set data [[$inst findITerm D] getNet]
    if {$data ne "NULL" && [scan_order::source_port $data] in {rst_n rst_cfg_n}} {
      dict set first_stages [$inst getName] 1
    }
  }
}

# order of each domain along its clock tree
# The walk starts at the first chain's scan input, and keeps the flops of one leaf buffer together,
# then the leaves of one parent, so that a scan input is launched from a flop on the same leaf or on
# a leaf that shares most of its clock path. Both the skew and the derated part of the clock paths
# at a hold check then stay small.
set new_chains [lrepeat $chain_count {}]
dict for {clock indices} $domain_chains {
  set scan_order::below {}
  set scan_order::centers {}
  set port_net [[$block findBTerm $clock] getNet]
  set flops [scan_order::collect $port_net]
  set expected 0
  foreach index $indices {
    incr expected [llength [lindex $old_chains $index]]
  }
  if {[llength $flops] != $expected} {
    utl::error FLW 765 "the $clock tree reaches [llength $flops] scan flops, and its chains hold $expected"
  }
  set head_driver [scan_order::driver_of [lindex $heads [lindex $indices 0]]]
  if {$head_driver ne ""} {
    set point [scan_order::location $head_driver]
  } else {
    lassign [[$block findBTerm "scan_in\[[lindex $indices 0]\]"] getFirstPinLocation] found x y
    set point [list $x $y]
  }
  set order [scan_order::walk $port_net point]
  foreach index $indices part [scan_order::split_even $order [llength $indices]] {
    set last [expr {[llength $part] - 1}]
    while {$last > 0 && [dict exists $first_stages [[lindex $part $last] getName]]} {
      incr last -1
    }
    set part [concat [lreplace $part $last $last] [list [lindex $part $last]]]
    # A flop clocked through a leaf buffer of flow/write_delay.tcl starts no
    # chain: its scan input would make it a port register, later than the
    # tree's mean by that buffer, which sign-off's port skew bounds.
    if {[info exists ::env(SRAM_WRITE_DELAY)]} {
      set first 0
      while {$first < $last && [string match clknet_write* [[[[lindex $part $first] findITerm CLK] getNet] getName]]} {
        incr first
      }
      set part [concat [list [lindex $part $first]] [lreplace $part $first $first]]
    }
    lset new_chains $index $part
  }
}

# clock arrival at the fast corner, for the report
set arrival {}
foreach flops $old_chains {
  foreach inst $flops {
    set latency [clock_pin_latency [get_pins [$inst getName]/CLK] fast 0]
    dict set arrival [$inst getName] [lindex $latency 1]
  }
}
set length_before [scan_order::chain_length $old_chains]
lassign [scan_order::hop_figures $old_chains $arrival] same_before worst_before late_before

# stitch again
set old_nets {}
foreach flops $old_chains tail $tails {
  foreach inst $flops {
    set iterm [$inst findITerm SI]
    lappend old_nets [[$iterm getNet] getName]
    $iterm disconnect
  }
  lappend old_nets [[$tail getNet] getName]
  $tail disconnect
}
foreach flops $new_chains head $heads tail $tails {
  set previous $head
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$block makeNewNetName]]
      $output connect $previous
    }
  }
  $tail connect $previous

  # scan output gate beside the new last flop
  set gate [$tail getInst]
  lassign [scan_order::location [lindex $flops end]] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}
set removed_before [llength [$block getInsts]]
foreach name [lsort -unique $old_nets] {
  scan_order::remove_unloaded $block $name
}
set removed [expr {$removed_before - [llength [$block getInsts]]}]
detailed_placement

set length_after [scan_order::chain_length $new_chains]
lassign [scan_order::hop_figures $new_chains $arrival] same_after worst_after late_after
set hops [expr {$scan_flops - $chain_count}]
puts [format "scan order: %d chains, %d scan flops, %d hops between flops" $chain_count $scan_flops $hops]
puts [format "scan order: %-28s %10s %10s" "" placed "on the tree"]
puts [format "scan order: %-28s %10d %10d" "hops within one leaf" $same_before $same_after]
puts [format "scan order: %-28s %10d %10d" "hops 5 ps later at FF" $late_before $late_after]
puts [format "scan order: %-28s %10.1f %10.1f" "latest hop at FF, ps" $worst_before $worst_after]
puts [format "scan order: %-28s %10.0f %10.0f" "flop to flop, um" [expr {double($length_before) / $dbu}] \
  [expr {double($length_after) / $dbu}]]
puts "scan order: $removed buffers and inverters that drove only scan inputs removed"
dict for {clock indices} $domain_chains {
  foreach index $indices {
    puts "scan order: chain $index on $clock, [llength [lindex $new_chains $index]] flops"
  }
}

# every scan input timed in shift
read_shift_constraints
estimate_parasitics -placement
set timed 0
foreach pin [get_pins -hierarchical */SI] {
  if {[string match spare_* [get_full_name $pin]]} {
    continue
  }
  set slack [get_property $pin slack_min]
  if {[string is double -strict $slack] && abs($slack) < 1e6} {
    incr timed
  }
}
puts "scan order: $timed scan inputs timed in shift, $scan_flops scan flops"
if {$timed != $scan_flops} {
  utl::error FLW 766 "shift timing reaches $timed scan inputs of $scan_flops scan flops"
}
read_constraints
estimate_parasitics -placement
