set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# port that a net comes from, through buffers, inverters and clock gates
proc source_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set next ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [lsearch -exact {A CLK} [[$iterm getMTerm] getName]] >= 0} {
        set next [$iterm getNet]
      }
    }
    if {$next eq "" || $next eq "NULL" || [llength [[$driver getInst] getITerms]] > 6} {
      return ""
    }
    set net $next
  }
  return ""
}

# scan flops by clock domain
set domains {}
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [source_port [[$inst findITerm CLK] getNet]]
  if {$clock ni {clk clk_cfg}} {
    utl::error FLW 741 "scan flop [$inst getName] has no clock from clk or clk_cfg"
  }
  dict lappend domains $clock $inst
  set data [[$inst findITerm D] getNet]
  if {$data ne "NULL" && [source_port $data] in {rst_n rst_cfg_n}} {
    dict set first_stages [$inst getName] 1
  }
}
set total 0
dict for {clock flops} $domains {
  incr total [llength $flops]
}

# chains shared between the domains by their flop counts
set shares {}
set left $chain_count
set domain_names [lsort [dict keys $domains]]
foreach clock [lrange $domain_names 0 end-1] {
  set share [expr {max(1, int(round($chain_count * double([llength [dict get $domains $clock]]) / $total)))}]
  dict set shares $clock $share
  incr left -$share
}
dict set shares [lindex $domain_names end] $left

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc by_y {a b} {
  return [expr {[lindex [location $a] 1] - [lindex [location $b] 1]}]
}

proc by_x {a b} {
  return [expr {[lindex [location $a] 0] - [lindex [location $b] 0]}]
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

# order by location: bands of equal counts from south to north, each walked
# in an even number of strips that alternate east and west, so that a chain
# begins and ends on the west side
set strip_height [expr {3.0 * [$block getDbUnitsPerMicron]}]
set chains {}
foreach clock $domain_names {
  set flops [lsort -command by_y [dict get $domains $clock]]
  foreach band [split_even $flops [dict get $shares $clock]] {
    set height [expr {[lindex [location [lindex $band end]] 1] - [lindex [location [lindex $band 0]] 1]}]
    set strips [expr {max(2, 2 * int(round($height / $strip_height / 2)))}]
    set order {}
    set east 1
    foreach strip [split_even $band $strips] {
      set strip [lsort -command by_x $strip]
      if {!$east} {
        set strip [lreverse $strip]
      }
      lappend order {*}$strip
      set east [expr {!$east}]
    }
    # a synchronizer's first stage never ends a chain
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [dict exists $first_stages [[lindex $order $last] getName]]} {
      incr last -1
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    lappend chains [list $clock $order]
  }
}

# stitch: scan_in[k], the flops in order, then a gate and a buffer onto scan_out[k]
# The chains end on flops without reset, so each scan output is gated with
# scan_en and stays low in functional mode, as the RTL ties it.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
set scan_enable [[$block findBTerm scan_en] getNet]
set index 0
foreach chain $chains {
  lassign $chain clock order
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$block makeNewNetName]]
      $output connect $previous
    }
  }
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set old_driver [driver_of $out_net]
  if {$old_driver ne ""} {
    set old_inst [$old_driver getInst]
    set inputs {}
    foreach iterm [$old_inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $old_inst
    foreach net $inputs {
      if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set tie [[lindex [$net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
      }
    }
  }
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
  set gated [odb::dbNet_create $block "scan_out_gated_$index"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm Y] connect $gated
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $out_net
  lassign [location [lindex $order end]] x y
  foreach inst [list $gate $buffer] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  puts "scan stitch: chain $index on $clock, [llength $order] flops"
  incr index
}
