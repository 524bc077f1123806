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

proc worst_slack {pins} {
  set worst inf
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < 1e20 && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc slack_text {slack} {
  if {$slack eq "inf"} {
    return "-"
  }
  return [format %.1f $slack]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The detailed placement step sets no cell bars, so they are set here for the repair below.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# pipeline stages after the merger
# A register's cycle is the number of register stages between it and the release register, so that the
# grouping follows the RTL without a list of its registers.
set stage_units {
  u_comp.* compensation
  u_sensor.* "sensor model"
  u_grid.u_scheduler.* "row scheduler"
  u_grid.g_lane* lanes
  u_grid.g_update* "bank update units"
}
set unit_order [dict values $stage_units]
set stage_of [dict create]
set frontier [lmap cell [all_registers -cells] {
  if {![string match u_merger.rel_* [get_full_name $cell]]} continue
  set cell
}]
set cycle 0
while {[llength $frontier] > 0 && $cycle < 40} {
  incr cycle
  set outputs [get_pins -of_objects $frontier -filter "direction==output"]
  set next {}
  foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
    if {[get_property $pin is_port] || [get_name [get_property $pin liberty_port]] ne "D"} {
      continue
    }
    set cell [get_property $pin instance]
    set name [get_full_name $cell]
    if {[dict exists $stage_of $name]} {
      continue
    }
    dict for {pattern unit} $stage_units {
      if {[string match $pattern $name]} {
        dict set stage_of $name [list $cycle $unit]
        lappend next $cell
        break
      }
    }
  }
  set frontier $next
}
set stage_pins [dict create]
dict for {name stage} $stage_of {
  dict lappend stage_pins $stage [get_pins $name/D]
}
set stage_before [dict map {stage pins} $stage_pins {worst_slack $pins}]

# registers to copy
# A register is copied where its output is within 5% of the period of failing, its loads are many or
# far apart, and its worst path takes over a tenth of the period from its output to the first logic
# cell. Its data input must keep the 5% as well, because each copy adds a load to the net that drives
# it.
set period [tcl::mathfunc::min {*}[lmap clock [all_clocks] {get_property $clock period}]]
set slack_limit [expr {0.05 * $period}]
set fanout_delay_limit [expr {0.1 * $period}]
set fanout_limit 16
set spread_limit [expr {30 * $dbu}]
set candidates {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  set inst [$block findInst $name]
  if {[[$inst getMaster] getType] ne "CORE" || [$inst isDoNotTouch] || [$inst findITerm D] eq "NULL"
      || [$inst findITerm SI] eq "NULL" || [[$inst findITerm SI] getNet] eq "NULL"} {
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
    if {[[[lindex $sink 0] getMTerm] getName] eq "SI"} continue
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
# Each input of a copy is on the same net as that input of the original, so the copy holds the
# original's value from the first clock edge on, in shift too. Scan inputs are fed through a small
# buffer beside the original, which keeps their wires off the functional net of the flop before it in
# the chain, and the chains are left as they are. An original that is far from all of its loads moves
# to its own cluster as well.
set scan_master ""
foreach cell [get_lib_cells -filter "is_buffer==true" *] {
  if {![get_property $cell dont_use] && ($scan_master eq "" || [get_property $cell area] < $scan_area)} {
    set scan_master [[ord::get_db] findMaster [get_name $cell]]
    set scan_area [get_property $cell area]
  }
}
set loads_per_copy 32
set copies_limit 4
set direct_limit 4
set reach [expr {10 * $dbu}]
set loads_per_buffer 12
set copies {}
set scan_links {}
foreach candidate $candidates {
  lassign $candidate original sta_name output_pin slack sinks cells spread fanout_delay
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
  set loads [lmap sink $sinks {
    if {[[[lindex $sink 0] getMTerm] getName] eq "SI"} continue
    set sink
  }]
  set points [lmap load $loads {sink_location [lindex $load 0]}]
  set count [expr {min($copies_limit, max(2, int(ceil([llength $loads] / double($loads_per_copy)))))}]
  set centers [cluster_loads $points $count [$original getLocation] $direct_limit]
  set count [llength $centers]
  if {$count < 2} {
    continue
  }
  set home [$original getLocation]
  set scan_point [sink_location [$original findITerm SI]]
  set own [nearest $home $centers]
  set own_center [lindex $centers $own]
  set moved [expr {[distance $home $own_center] > $reach}]

  set groups [lrepeat $count {}]
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    set cluster $own
    if {[[$iterm getMTerm] getName] ne "SI"} {
      set cluster [nearest [sink_location $iterm] $centers]
    }
    lset groups $cluster [concat [lindex $groups $cluster] [list $sink]]
  }

  # old tree down
  set sink_slack [dict create]
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    dict set sink_slack $iterm [worst_slack [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
  }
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

  set copy_master [strongest_of [$original getMaster]]
  set drivers {}
  set index 0
  set copy_number 0
  set scan_inputs {}
  set scan_outputs {}
  foreach center $centers group $groups {
    if {$index == $own} {
      set driver $original
      set driver_net $net
      if {$moved} {
        place_near $original $center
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
      lappend scan_inputs [$driver findITerm SI]
    }
    # Each cluster gets a buffer, and an inverter for its inverted loads, for every 12 loads, of the
    # strongest kinds that the old tree used. The four loads with the least slack stay on the register,
    # as the repair before had left them, and a cluster of up to eight loads is driven by it alone.
    foreach polarity {0 1} suffix {buffer inverter} {
      set pins [lmap sink $group {
        if {[lindex $sink 1] != $polarity} continue
        lindex $sink 0
      }]
      if {$polarity == 0 && $moved && $driver eq $original} {
        set scan_outputs [lmap iterm $pins {
          if {[[$iterm getMTerm] getName] ne "SI"} continue
          set iterm
        }]
        set pins [lmap iterm $pins {
          if {[[$iterm getMTerm] getName] eq "SI"} continue
          set iterm
        }]
      }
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
    lappend drivers [list $driver [llength [lmap sink $group {
      if {[[[lindex $sink 0] getMTerm] getName] eq "SI"} continue
      set sink
    }]]]
    incr index
  }
  if {[llength $scan_outputs] > 0} {
    add_driver $block $scan_master ${name}_scan_out $net $scan_outputs $original $own_center
  }
  if {$moved} {
    lappend scan_inputs [$original findITerm SI]
  }
  lappend scan_links [list $original $scan_inputs $scan_point]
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

# scan inputs of the copies
# These are joined once every tree is rebuilt, because the scan input of one original can hang on the
# tree of another.
foreach link $scan_links {
  lassign $link original scan_inputs scan_point
  set net [[$original findITerm SI] getNet]
  if {$net ne "NULL"} {
    add_driver $block $scan_master [$original getName]_scan $net $scan_inputs $original $scan_point
  }
}

foreach copy $copies {
  foreach driver [lindex $copy 6] {
    foreach iterm [[lindex $driver 0] getITerms] {
      if {[$iterm getNet] eq "NULL" && ![$iterm isOutputSignal]} {
        set pin_name [[$iterm getMTerm] getName]
        utl::error FLW 761 "register copy [[lindex $driver 0] getName] has its pin $pin_name open"
      }
    }
  }
}

# repair and legalization
# A copy far from the source of its data input can fail there. It is moved halfway back to where the
# original was, up to three times, until that input keeps the 5% again.
repair_design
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

# tables
set report [open $::env(REPORTS_DIR)/3_duplicate.rpt w]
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
puts $report ""
puts $report [format "%5s  %-20s %9s %9s %9s" cycle unit endpoints before after]
set order [lmap stage [dict keys $stage_pins] {
  list [format "%03d %02d" [lindex $stage 0] [lsearch $unit_order [lindex $stage 1]]] $stage
}]
foreach stage [lmap entry [lsort -index 0 $order] {lindex $entry 1}] {
  set pins [dict get $stage_pins $stage]
  puts $report [format "%5d  %-20s %9d %9s %9s" {*}$stage [llength $pins] \
    [slack_text [dict get $stage_before $stage]] [slack_text [worst_slack $pins]]]
}
close $report
