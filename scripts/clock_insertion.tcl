proc fail {message} {
  puts "clock insertion: $message"
  puts "CLOCK FAIL"
  exit 1
}

proc attempt {command what} {
  if {[catch {uplevel #0 $command} message]} {
    fail "$what failed: $message"
  }
}

proc number {value what} {
  if {![string is double -strict $value]} {
    fail "no number for $what (read '$value')"
  }
  return $value
}

foreach name {CLOCK_CORNER CLOCK_LIBERTY CLOCK_NETLIST CLOCK_SPEF CLOCK_SDC CLOCK_RESULT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(CLOCK_CORNER)
file delete $::env(CLOCK_RESULT)

# libraries and routed netlist
foreach lib $::env(CLOCK_LIBERTY) {
  if {![file exists $lib]} {
    fail "no Liberty file $lib"
  }
  attempt [list read_liberty $lib] "reading $lib"
}
if {![file exists $::env(CLOCK_NETLIST)]} {
  fail "no netlist $::env(CLOCK_NETLIST)"
}
attempt [list read_verilog $::env(CLOCK_NETLIST)] "reading the netlist"
attempt {link_design egf} "linking the netlist"

# parasitics
if {![file exists $::env(CLOCK_SPEF)]} {
  fail "no SPEF $::env(CLOCK_SPEF)"
}
attempt [list read_spef $::env(CLOCK_SPEF)] "reading the SPEF"

attempt [list read_sdc $::env(CLOCK_SDC)] "reading the constraints"
set_propagated_clock [all_clocks]

# insertion delay
# Latency is the mean of early and late arrival after the clock edge, which
# takes out the derates and the source latency that the constraints put on
# clk_cfg. It includes the driver that the constraints place on every input,
# which the root column gives: the arrival at the loads of the port's net.
proc mean_arrival {pin what} {
  set early [number [get_property $pin arrival_min_rise] "early arrival at $what"]
  set late [number [get_property $pin arrival_max_rise] "late arrival at $what"]
  expr {($early + $late) / 2.0}
}

set latencies {clk {} clk_cfg {}}
set slews {clk {} clk_cfg {}}
# A spare flop of a group that no free-running register reaches has its clock
# tied low until an ECO takes it, so it is left out, and only such a flop.
set spares_tied 0
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set reaching [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[string match spare_g* $name] && [llength $reaching] == 0} {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 1 && [string match TIELO* [get_property [get_cells -of_objects $driver] ref_name]]} {
      incr spares_tied
      continue
    }
  }
  if {[llength $reaching] != 1 || ![dict exists $latencies [lindex $reaching 0]]} {
    fail "$name is reached by clocks {$reaching}"
  }
  set clock [lindex $reaching 0]
  dict lappend latencies $clock [mean_arrival $pin $name]
  dict lappend slews $clock [number [get_property $pin slew_max] "slew at $name"]
}

# every net of the clock network must carry extracted parasitics
# Unused input ports are the only drivers without wires on this layout. The
# report is read line by line, and a clock driver in either of its lists fails
# the check. Under a partly annotated driver it lists the loads that lack
# parasitics.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
set section ""
set lists 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found [0-9]+ unannotated drivers\.$} $line]} {
    set section "no parasitics"
    incr lists
  } elseif {[regexp {^Found [0-9]+ partially unannotated drivers\.$} $line]} {
    set section "parasitics that miss some of its loads"
    incr lists
  } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
    dict set unannotated $name $section
  } elseif {$lists == 2 && [regexp {^  \S+$} $line]} {
    continue
  } elseif {[string trim $line] ne ""} {
    fail "unparsed line in the annotation report: '$line'"
  }
}
if {$lists != 2} {
  fail "annotation report has $lists of its 2 lists"
}
set drivers [lmap clock {clk clk_cfg} {sta::find_pin $clock}]
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  if {[sta::is_clock $pin]} {
    lappend drivers $pin
  }
}
if {[llength $drivers] < 4} {
  fail "no clock tree: [llength $drivers] clock drivers"
}
foreach pin $drivers {
  if {[dict exists $unannotated [get_full_name $pin]]} {
    fail "clock net at [get_full_name $pin] has [dict get $unannotated [get_full_name $pin]] in $::env(CLOCK_SPEF)"
  }
}

set result [open $::env(CLOCK_RESULT).new w]
set means {}
foreach clock {clk clk_cfg} {
  set values [dict get $latencies $clock]
  set count [llength $values]
  if {$count == 0} {
    fail "no register or SRAM clock pin on $clock"
  }
  set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
  set values [lmap value $values {expr {$value - $edge}}]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  set root_loads {}
  if {![catch {get_nets $clock} port_net] && [llength $port_net] == 1} {
    set root_loads [get_pins -of_objects $port_net -filter "direction == input"]
  }
  if {[llength $root_loads] == 0} {
    fail "port $clock drives no cell"
  }
  set root [expr {[tcl::mathop::+ {*}[lmap pin $root_loads {mean_arrival $pin [get_full_name $pin]}]] \
    / [llength $root_loads] - $edge}]
  set min [tcl::mathfunc::min {*}$values]
  set max [tcl::mathfunc::max {*}$values]
  set slew [tcl::mathfunc::max {*}[dict get $slews $clock]]
  dict set means $clock $mean
  set line [format "%s %s sinks %d mean %.1f min %.1f max %.1f skew %.1f slew %.1f root %.1f" \
    $clock $corner $count $mean $min $max [expr {$max - $min}] $slew $root]
  puts $result $line
  puts "clock insertion: $line"
}
close $result
file rename -force $::env(CLOCK_RESULT).new $::env(CLOCK_RESULT)
puts "clock insertion: $spares_tied spare flops with their clock tied left out"

# mismatch of the two trees, where a limit is given
set failed 0
if {[info exists ::env(CLOCK_LIMIT_PS)] && $::env(CLOCK_LIMIT_PS) ne ""} {
  set limit [number $::env(CLOCK_LIMIT_PS) "the limit"]
  set gap [expr {[dict get $means clk] - [dict get $means clk_cfg]}]
  puts [format "clock insertion: clk against clk_cfg at %s %+.1f ps, limit %.1f ps" $corner $gap $limit]
  if {abs($gap) > $limit} {
    set failed 1
  }
}

# mean insertion of each clock against a reference, where one is given
if {[info exists ::env(CLOCK_REFERENCE)] && [string trim $::env(CLOCK_REFERENCE)] ne ""} {
  if {![info exists ::env(CLOCK_REFERENCE_LIMIT_PS)]} {
    fail "CLOCK_REFERENCE_LIMIT_PS is not set"
  }
  set limit [number $::env(CLOCK_REFERENCE_LIMIT_PS) "the reference limit"]
  set references {}
  foreach entry $::env(CLOCK_REFERENCE) {
    if {![regexp {^([A-Za-z_]+)=(.*)$} $entry -> clock value] || ![dict exists $means $clock]} {
      fail "reference '$entry' names no measured clock"
    }
    dict set references $clock [number $value "the reference of $clock"]
  }
  foreach clock [dict keys $means] {
    if {![dict exists $references $clock]} {
      fail "no reference insertion for $clock"
    }
    set mean [dict get $means $clock]
    set reference [dict get $references $clock]
    set difference [expr {$mean - $reference}]
    set over [expr {abs($difference) > $limit}]
    set shown [string map {-0.0 +0.0} [format %+.1f $difference]]
    puts [format "clock insertion: %s at %s mean %.1f ps, reference %.1f ps, difference %s ps, %s the limit of %.1f ps" \
      $clock $corner $mean $reference $shown [expr {$over ? "over" : "within"}] $limit]
    if {$over} {
      set failed 1
    }
  }
}

if {$failed} {
  puts "CLOCK FAIL"
  exit 1
}
puts "CLOCK PASS"
