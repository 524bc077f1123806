proc late_heads_read {path} {
  set text [read [set file [open $path]]]
  close $file
  set cells {}
  foreach statement [split $text ";"] {
    if {![regexp {^\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s+(\S+)\s*\((.*)\)\s*$} $statement all master name body]} {
      continue
    }
    set pins {}
    foreach {pin_all pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
      set net [string trim $net]
      if {[regexp {'} $net]} {
        error "late heads: constant $net on $name/$pin is not taken"
      }
      dict set pins $pin $net
    }
    lappend cells [list $master $name $pins]
  }
  if {[llength $cells] == 0} {
    error "late heads: no cells in $path"
  }
  return $cells
}

proc late_heads_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "late heads: no instance $name in the base"
  }
  return $inst
}

proc late_heads_pin_net {name pin} {
  set net [[[late_heads_inst $name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "late heads: $name/$pin is not connected"
  }
  return $net
}

# ports of the change on the base's nets
set late_heads_ports [dict create armed_n [late_heads_pin_net {u_merger.armed$_SDFFE_PP0P_} QN]]
set late_heads_targets [dict create a_found {u_merger.a_found$_DFF_P_}]
for {set radar 0} {$radar < 4} {incr radar} {
  dict set late_heads_ports "head_valid_n\[$radar\]" \
    [late_heads_pin_net "u_queues.slot_valid\[[expr {2 * $radar}]\]\$_SDFF_PP0_" QN]
  for {set bit 0} {$bit < 32} {incr bit} {
    dict set late_heads_ports "head_time_n\[[expr {32 * $radar + $bit}]\]" \
      [late_heads_pin_net "u_queues.g_queue\[$radar\].first_entry\[$bit\]\$_DFFE_PP_" QN]
  }
}
for {set bit 0} {$bit < 32} {incr bit} {
  dict set late_heads_ports "floor_time_n\[$bit\]" [late_heads_pin_net "u_merger.floor_time\[$bit\]\$_DFF_P_" QN]
  dict set late_heads_targets "a_time\[$bit\]" "u_merger.a_time\[$bit\]\$_DFF_P_"
}
for {set bit 0} {$bit < 2} {incr bit} {
  dict set late_heads_targets "a_radar\[$bit\]" "u_merger.a_radar\[$bit\]\$_DFF_P_"
}
# A hold buffer that drives only such a D pin is taken out, since the change's gate now lies on that
# path, and the ECO's hold repair puts back what the extracted wires need.
set late_heads_removed 0
dict for {port register} $late_heads_targets {
  set net [late_heads_pin_net $register D]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [llength [$net getITerms]] == 2} {
    set buffer [$driver getInst]
    if {[regexp {^(hold|eco_hold)[0-9_]} [$buffer getName]] && [regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
      set input_net [[$buffer findITerm A] getNet]
      set d_pin [[late_heads_inst $register] findITerm D]
      odb::dbInst_destroy $buffer
      $d_pin disconnect
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      odb::dbNet_destroy $net
      $d_pin connect $input_net
      set net $input_net
      incr late_heads_removed
    }
  }
  dict set late_heads_ports [regsub {^a_} $port base_] $net
}
puts "late heads: $late_heads_removed hold buffers taken off the stage A registers' D pins"

# nets and cells of the change
set block [ord::get_db_block]
set late_heads_touched [dict values $late_heads_ports]
set late_heads_cells [late_heads_read $::env(LATE_HEADS_NETLIST)]
set late_heads_nets [dict create]
dict for {port register} $late_heads_targets {
  set net [odb::dbNet_create $block "late_heads_$port"]
  dict set late_heads_nets $port $net
  set d_pin [[late_heads_inst $register] findITerm D]
  $d_pin disconnect
  $d_pin connect $net
}
set late_heads_insts {}
foreach cell $late_heads_cells {
  lassign $cell master_name name pins
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "late heads: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master "late_heads[string trimright $name _]"]
  if {$inst eq "NULL"} {
    error "late heads: $name of $master_name cannot be made"
  }
  lappend late_heads_insts $inst
  dict for {pin net_name} $pins {
    if {[$inst findITerm $pin] eq "NULL"} {
      error "late heads: $master_name has no pin $pin"
    }
    if {[dict exists $late_heads_ports $net_name]} {
      set net [dict get $late_heads_ports $net_name]
    } elseif {[dict exists $late_heads_nets $net_name]} {
      set net [dict get $late_heads_nets $net_name]
    } elseif {[regexp {^_\d+_$} $net_name]} {
      set net [odb::dbNet_create $block "late_heads[string trimright $net_name _]"]
      dict set late_heads_nets $net_name $net
    } else {
      error "late heads: $name/$pin on $net_name, which is neither a port nor a net of the change"
    }
    [$inst findITerm $pin] connect $net
  }
}
dict for {port register} $late_heads_targets {
  if {[llength [[dict get $late_heads_nets $port] getITerms]] != 2} {
    error "late heads: output $port does not drive exactly its register"
  }
}
puts "late heads: [llength $late_heads_insts] cells and [dict size $late_heads_nets] nets added, [llength $late_heads_touched] base nets joined"

# Each new cell starts at the mean place of the placed pins on its nets, over a few rounds so that
# places spread inward from the base's registers, and the detailed placer then finds it a free site.
proc late_heads_mean_place {inst placed} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![dict exists $placed [$other_inst getName]]} {
        continue
      }
      lassign [dict get $placed [$other_inst getName]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set late_heads_placed [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    dict set late_heads_placed [$inst getName] [$inst getLocation]
  }
}
for {set round 0} {$round < 8} {incr round} {
  set places [dict create]
  foreach inst $late_heads_insts {
    set place [late_heads_mean_place $inst $late_heads_placed]
    if {$place ne {}} {
      dict set places [$inst getName] $place
    }
  }
  set late_heads_placed [dict merge $late_heads_placed $places]
}
foreach inst $late_heads_insts {
  if {![dict exists $late_heads_placed [$inst getName]]} {
    error "late heads: no place for [$inst getName]"
  }
  lassign [dict get $late_heads_placed [$inst getName]] x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

# legal sites; cells that the placer moved to make room are routed again too
proc late_heads_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  return $places
}
# The spares, registers and clock cells keep their places, so that the spare plan and the clock trees
# stand, and only logic cells make room.
set held {}
foreach inst [$block getInsts] {
  if {[string match late_heads* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set hold [expr {[string match spare* [$inst getName]] || [[$inst getMaster] isSequential]}]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set hold 1
    }
  }
  if {$hold} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
set before [late_heads_places]
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match late_heads* $name] || [dict get $before $name] eq [$inst getLocation]} {
    continue
  }
  incr moved
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend late_heads_touched [$iterm getNet]
    }
  }
}
set rerouted 0
foreach net [lsort -unique $late_heads_touched] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "late heads: $moved base cells moved by the placer, $rerouted base nets routed again"

