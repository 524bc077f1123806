# kinds of the logic list and the spare masters that carry them
set ::spare_kinds {
  INV INVx1 BUF BUFx2 AND2 AND2x2 OR2 OR2x2 NAND2 NAND2x1 NOR2 NOR2x1 NOR3 NOR3x1 AND3 AND3x1
  AND4 AND4x1 OR4 OR4x1 AO21 AO21x1 AO22 AO22x1 AOI22 AOI22x1 XOR2 XOR2x2 FLOP SDFHx1
}
set ::spare_output {FLOP QN}

proc find_instance {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: instance $name is not in the base"
  }
  return $inst
}

proc find_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  return $iterm
}

proc output_pin {kind} {
  if {$kind eq "FLOP"} {
    return QN
  }
  return Y
}

# cells: name -> {kind clock register pins}; connects: {instance pin source}
proc read_eco_list {path} {
  set cells [dict create]
  set connects {}
  set channel [open $path]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    regsub {#.*$} $line {} line
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 0} {
      continue
    }
    if {[lindex $words 0] eq "connect"} {
      if {[llength $words] != 4} {
        error "eco: $path:$number: connect needs an instance, a pin and a source"
      }
      lappend connects [lrange $words 1 3]
      continue
    }
    if {[lindex $words 0] eq "loads"} {
      if {[llength $words] != 3} {
        error "eco: $path:$number: loads needs a register and a source"
      }
      lappend connects [list [lindex $words 1] * [lindex $words 2]]
      continue
    }
    if {[lindex $words 1] ne "=" || [llength $words] < 4} {
      error "eco: $path:$number: line not understood"
    }
    set kind [lindex $words 2]
    if {![dict exists $::spare_kinds $kind]} {
      error "eco: $path:$number: unknown kind $kind"
    }
    set clock ""
    set register ""
    set rest [lrange $words 3 end]
    if {$kind eq "FLOP"} {
      set clock [lindex $rest 0]
      set register [lindex $rest 1]
      set rest [lrange $rest 2 end]
    }
    set pins [dict create]
    foreach item $rest {
      if {![regexp {^(\w+)=(\S+)$} $item -> pin value]} {
        error "eco: $path:$number: pin without a source: $item"
      }
      dict set pins $pin $value
    }
    dict set cells [lindex $words 0] [list $kind $clock $register $pins]
  }
  close $channel
  return [list $cells $connects]
}

# A cell that takes over every load of a register's output stands at that
# register, since the register's loads are spread over the block.
proc load_anchors {connects} {
  set anchors [dict create]
  foreach connect $connects {
    lassign $connect instance pin value
    if {$pin eq "*"} {
      dict set anchors $value [inst_center [find_instance $instance]]
    }
  }
  return $anchors
}

# each loads line as the functional loads of the register's QN, read before any pin moves
proc expand_loads {connects} {
  set expanded {}
  foreach connect $connects {
    lassign $connect instance pin value
    if {$pin ne "*"} {
      lappend expanded $connect
      continue
    }
    set net [[find_pin [find_instance $instance] QN] getNet]
    set count 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
        continue
      }
      lappend expanded [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $value]
      incr count
    }
    if {$count == 0 || [llength [$net getBTerms]] > 0} {
      error "eco: loads of $instance: none, or a port reads the register"
    }
  }
  return $expanded
}

# a base source as its net, read before any pin moves
proc base_net {value} {
  set block [ord::get_db_block]
  if {![regexp {^([qdn]):(.+)$} $value -> prefix name]} {
    return ""
  }
  if {$prefix eq "n"} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: net $name is not in the base"
    }
    return $net
  }
  set pin [expr {$prefix eq "q" ? "QN" : "D"}]
  set net [[find_pin [find_instance $name] $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: $name/$pin is not connected"
  }
  return $net
}

# the list with each base source replaced by its net; new nets stay by name
proc resolve_sources {cells} {
  set resolved [dict create]
  dict for {name cell} $cells {
    lassign $cell kind clock register pins
    set sources [dict create]
    dict for {pin value} $pins {
      set net [base_net $value]
      if {$net eq ""} {
        if {![dict exists $cells $value]} {
          error "eco: $name/$pin reads $value, which the list does not make"
        }
        dict set sources $pin [list new $value]
      } else {
        dict set sources $pin [list base $net [string index $value 0]]
      }
    }
    dict set resolved $name [list $kind $clock $register $sources]
  }
  return $resolved
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [inst_center [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  error "eco: net [$net getName] has no driver"
}

# a place for each new cell: the mean of what it connects to, new cells taken
# at their last estimate, repeated until the chains through new cells settle
proc cell_places {cells connects anchors} {
  set neighbors [dict create]
  set fixed [dict create]
  dict for {name cell} $cells {
    dict set neighbors $name {}
    dict set fixed $name {}
  }
  dict for {name cell} $cells {
    lassign $cell kind clock register sources
    dict for {pin source} $sources {
      lassign $source type value
      if {$type eq "base"} {
        # a base net's new load counts three times, since its wire slows a
        # path of the base
        set place [net_driver_place $value]
        dict lappend fixed $name $place $place $place
      } else {
        dict lappend neighbors $name $value
        dict lappend neighbors $value $name
      }
    }
  }
  # a rewired load counts three times, so that a cell put in front of a
  # register's D pin stands near the register
  foreach connect $connects {
    lassign $connect instance pin value
    if {[dict exists $cells $value] && ![dict exists $anchors $value]} {
      set place [inst_center [find_instance $instance]]
      dict lappend fixed $value $place $place $place
    }
  }
  dict for {name place} $anchors {
    dict set fixed $name [list $place]
  }
  set places [dict create]
  dict for {name cell} $cells {
    set points [dict get $fixed $name]
    if {[llength $points] == 0} {
      set points {{0 0}}
    }
    dict set places $name [mean_point $points]
  }
  for {set round 0} {$round < 30} {incr round} {
    set next [dict create]
    dict for {name cell} $cells {
      set points [dict get $fixed $name]
      foreach other [dict get $neighbors $name] {
        lappend points [dict get $places $other]
      }
      dict set next $name [mean_point $points]
    }
    set places $next
  }
  return $places
}

proc mean_point {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# free spares by master
proc free_spares {} {
  set spares [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    dict lappend spares [[$inst getMaster] getName] $inst
  }
  return $spares
}

# Cells put in front of a register's D pin go first, since they lengthen a
# path of the base, then the flops, then the gates that load a base net, then
# the other gates, each on the nearest free spare of its master.
proc map_on_spares {cells places anchored} {
  set spares [free_spares]
  set mapping [dict create]
  set inserted {}
  set flops {}
  set readers {}
  set gates {}
  dict for {name cell} $cells {
    set old_data 0
    foreach source [dict values [lindex $cell 3]] {
      if {[lindex $source 0] eq "base" && [lindex $source 2] eq "d"} {
        set old_data 1
      }
    }
    if {[lsearch -exact $anchored $name] >= 0} {
      set old_data 1
    }
    set base_input 0
    foreach source [dict values [lindex $cell 3]] {
      if {[lindex $source 0] eq "base"} {
        set base_input 1
      }
    }
    if {$old_data} {
      lappend inserted $name
    } elseif {[lindex $cell 0] eq "FLOP"} {
      lappend flops $name
    } elseif {$base_input} {
      lappend readers $name
    } else {
      lappend gates $name
    }
  }
  set order [concat $inserted $flops $readers $gates]
  foreach name $order {
    set kind [lindex [dict get $cells $name] 0]
    set master "[dict get $::spare_kinds $kind]_ASAP7_75t_L"
    if {![dict exists $spares $master]} {
      error "eco: no spare $master is left for $name"
    }
    set place [dict get $places $name]
    set best ""
    set best_distance 0
    foreach inst [dict get $spares $master] {
      set d [distance $place [inst_center $inst]]
      if {$best eq "" || $d < $best_distance} {
        set best $inst
        set best_distance $d
      }
    }
    dict set spares $master [lsearch -all -inline -not -exact [dict get $spares $master] $best]
    dict set mapping $name $best
  }
  return $mapping
}

# the port of a clock net's root, or "" where the net is behind a clock gate
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} {
      return ""
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# the leaf of a free-running clock that serves the flop nearest to a place
proc nearest_leaf {clock place exclude} {
  set best ""
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set d [distance $place [inst_center $inst]]
    if {$best ne "" && $d >= $best_distance} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [lsearch -exact $exclude $net] >= 0 || [clock_root $net] ne $clock} {
      continue
    }
    set best $net
    set best_distance $d
  }
  if {$best eq ""} {
    error "eco: no leaf of $clock found"
  }
  return $best
}

proc new_net {name} {
  set block [ord::get_db_block]
  set net_name "eco_[string trim [regsub -all {\W} $name _] _]"
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
  }
  return $net
}

# Spares are held dont_touch, and so are their tie nets, so the hold is
# lifted for the move and put back on the spare after it.
proc move_pin {iterm net} {
  set touched {}
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend touched $old
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
  lappend touched $net
  $inst setDoNotTouch $held
  return $touched
}

# the list's connections made on the spares and the rewired base pins
proc apply_eco {cells connects mapping} {
  set touched {}
  set rewires {}
  foreach connect $connects {
    lassign $connect instance pin value
    if {![dict exists $cells $value]} {
      set net [base_net $value]
    } else {
      set net [new_net $value]
    }
    lappend rewires [list [find_pin [find_instance $instance] $pin] $net]
  }
  dict for {name cell} $cells {
    lassign $cell kind clock register sources
    set inst [dict get $mapping $name]
    set output [find_pin $inst [output_pin $kind]]
    set touched [concat $touched [move_pin $output [new_net $name]]]
    dict for {pin source} $sources {
      lassign $source type value
      set net [expr {$type eq "base" ? $value : [new_net $value]}]
      set touched [concat $touched [move_pin [find_pin $inst $pin] $net]]
    }
    if {$kind eq "FLOP"} {
      set clock_pin [find_pin $inst CLK]
      set current [$clock_pin getNet]
      if {$current eq "NULL" || [clock_root $current] ne $clock} {
        set leaf [nearest_leaf $clock [inst_center $inst] {}]
        set touched [concat $touched [move_pin $clock_pin $leaf]]
      }
    }
  }
  foreach rewire $rewires {
    set touched [concat $touched [move_pin {*}$rewire]]
  }
  return $touched
}

# scan links between two flops of the base, the later flop's SI on the earlier one's QN
proc scan_links {} {
  set links {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "QN" \
          && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        lappend links [list [$iterm getInst] $inst]
      }
    }
  }
  return $links
}

# the new flops of each clock, in a row of their own, put between the two
# flops of a chain of that clock where the link is nearest to them
proc stitch_new_flops {cells mapping} {
  set touched {}
  set links [scan_links]
  set flops [dict create]
  dict for {name cell} $cells {
    lassign $cell kind clock
    if {$kind eq "FLOP"} {
      dict lappend flops $clock [dict get $mapping $name]
    }
  }
  dict for {clock new} $flops {
    set center [mean_point [lmap inst $new {inst_center $inst}]]
    set best ""
    set best_distance 0
    foreach link $links {
      lassign $link before after
      set d [distance $center [inst_center $after]]
      if {$best ne "" && $d >= $best_distance} {
        continue
      }
      if {[gated_root $after] ne $clock || [gated_root $before] ne $clock} {
        continue
      }
      set best $link
      set best_distance $d
    }
    if {$best eq ""} {
      error "eco: no chain of $clock found"
    }
    lassign $best before after
    # the row runs from the flop nearest the link's start
    set ordered {}
    set place [inst_center $before]
    while {[llength $new] > 0} {
      set nearest [lindex $new 0]
      foreach inst $new {
        if {[distance $place [inst_center $inst]] < [distance $place [inst_center $nearest]]} {
          set nearest $inst
        }
      }
      lappend ordered $nearest
      set new [lsearch -all -inline -not -exact $new $nearest]
      set place [inst_center $nearest]
    }
    set link [[$before findITerm QN] getNet]
    set enable [[$after findITerm SE] getNet]
    foreach inst $ordered {
      set touched [concat $touched [move_pin [$inst findITerm SI] $link] [move_pin [$inst findITerm SE] $enable]]
      set link [[$inst findITerm QN] getNet]
    }
    set touched [concat $touched [move_pin [$after findITerm SI] $link]]
    puts "eco: [llength $ordered] flops of $clock put into a chain between [$before getName] and [$after getName]"
  }
  return $touched
}

# the root of a flop's clock through any clock gate
proc gated_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc worst_slack {pin delay corner} {
  set paths [find_timing_paths -through [get_pins $pin] -path_delay $delay -corner $corner -group_path_count 1]
  if {[llength $paths] == 0} {
    return "none"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

# one line for each function of the list
proc write_eco_report {path cells connects mapping} {
  set channel [open $path w]
  puts $channel [format "%-22s %-6s %-28s %-20s %9s %8s %8s" function kind spare master reach_um ss_ps ff_ps]
  dict for {name cell} $cells {
    lassign $cell kind
    set inst [dict get $mapping $name]
    set output [$inst findITerm [output_pin $kind]]
    set place [inst_center $inst]
    set reach 0
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set d [distance $place [inst_center [$iterm getInst]]]
        set reach [expr {max($reach, $d)}]
      }
    }
    set pin "[$inst getName]/[output_pin $kind]"
    set db_units [[ord::get_db_tech] getDbUnitsPerMicron]
    puts $channel [format "%-22s %-6s %-28s %-20s %9.1f %8s %8s" $name $kind [$inst getName] \
      [[$inst getMaster] getName] [expr {double($reach) / $db_units}] \
      [worst_slack $pin max slow] [worst_slack $pin min fast]]
  }
  close $channel
  puts "eco: report in $path"
}

# the trial mapping: each cell's spare and its distance from the place that its connections give
proc write_trial_report {path cells places mapping} {
  set db_units [[ord::get_db_tech] getDbUnitsPerMicron]
  set channel [open $path w]
  set worst 0
  set total 0
  puts $channel [format "%-22s %-6s %-28s %10s" function kind spare distance_um]
  dict for {name cell} $cells {
    set inst [dict get $mapping $name]
    set d [expr {double([distance [dict get $places $name] [inst_center $inst]]) / $db_units}]
    set worst [expr {max($worst, $d)}]
    set total [expr {$total + $d}]
    puts $channel [format "%-22s %-6s %-28s %10.1f" $name [lindex $cell 0] [$inst getName] $d]
  }
  puts $channel [format "trial: %d cells mapped, distance from place %.1f um at most, %.1f um on average" \
    [dict size $cells] $worst [expr {$total / [dict size $cells]}]]
  close $channel
  puts "eco: trial report in $path"
}
