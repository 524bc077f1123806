source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CAUSES_ODB) $::env(CAUSES_SDC)
read_spef [file join $::env(RESULTS_DIR) $::env(CAUSES_SPEF)]
source [file join [file dirname [info script]] clock_report.tcl]
set block [ord::get_db_block]

proc is_hold_buffer {inst} {
  return [regexp {^(hold|eco_hold)[0-9_]} [$inst getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# the register data pins at the end of each hold buffer's chain of buffers and inverters
proc chain_ends {inst} {
  set ends {}
  set nets [list [output_net $inst]]
  for {set depth 0} {$depth < 32 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[regexp {^(BUF|HB|INV)} $master]} {
          lappend next [output_net $load]
        } else {
          lappend ends "[$load getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    set nets $next
  }
  return $ends
}

# hold buffers on data inputs, each with the register data pins that its chain reaches
set ends_of [dict create]
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} {
    continue
  }
  set data_ends {}
  set other 0
  foreach end [chain_ends $inst] {
    lassign [split $end /] cell pin
    set master [[[$block findInst $cell] getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master] && $pin eq "D"} {
      lappend data_ends $end
    } elseif {$pin eq "SI" || [string match fakeram* $master]} {
      set other 1
    }
  }
  if {!$other && [llength $data_ends] > 0} {
    dict set ends_of [$inst getName] [lsort -unique $data_ends]
  }
}

# Each buffer is put down to the data pin in its fan-out with the worst hold slack at the fast corner.
# On that pin's worst hold path, the skew is that between the launch and capture clock pins, and the
# slack without hold buffers is the slack less the delay of every hold buffer on the path. A path that
# would keep the repair's 5 ps margin without them needed none on these wires; one that would meet but
# not keep the margin needs them for the margin; one that would meet at zero skew needs them for the
# skew; the rest are short. A path from clk_cfg into clk also pays the port-to-port allowance between
# the clocks, which the constraints give clk_cfg as early and late source latency, so such paths are
# counted apart.
set margin 5.0
set allowance 30.0
set path_of [dict create]
proc hold_figures {end} {
  global path_of
  if {[dict exists $path_of $end]} {
    return [dict get $path_of $end]
  }
  set path [lindex [find_timing_paths -path_delay min -to [get_pins $end] -scenes fast -group_path_count 1] 0]
  if {$path eq ""} {
    dict set path_of $end {}
    return {}
  }
  set slack [get_property $path slack]
  set points [get_property $path points]
  set buffer_delay 0.0
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set cell [get_cells -quiet -of_objects $pin]
    if {$previous ne "" && $cell ne "" && [regexp {^(hold|eco_hold)[0-9_]} [get_full_name $cell]]
        && [get_property $pin direction] eq "output"} {
      set buffer_delay [expr {$buffer_delay + [get_property $point arrival] - [get_property $previous arrival]}]
    }
    set previous $point
  }
  set start_cell [get_cells -quiet -of_objects [get_property [lindex $points 0] pin]]
  set figures [list $slack [expr {$slack - $buffer_delay}] port "" ""]
  if {$start_cell ne "" && [get_full_name $start_cell] ne ""} {
    lassign [clock_pin_latency [get_pins [get_full_name $start_cell]/CLK] fast 0] launch_clock launch
    lassign [clock_pin_latency [get_pins [lindex [split $end /] 0]/CLK] fast 0] capture_clock capture
    if {$launch eq "" || $capture eq ""} {
      set figures {}
    } else {
      set kind [expr {$launch_clock eq $capture_clock ? "same" : "crossing"}]
      set figures [list $slack [expr {$slack - $buffer_delay}] $kind [expr {$capture - $launch}] $launch_clock]
    }
  }
  dict set path_of $end $figures
  return $figures
}

set report [open $::env(REPORTS_DIR)/$::env(CAUSES_REPORT) w]
puts $report [format "%-20s %-64s %8s %8s %8s  %s" buffer endpoint skew slack without cause]
set causes {unneeded margin skew short crossing_allowance crossing_short port unread}
set counts [dict create]
foreach cause $causes {
  dict set counts $cause 0
}
dict for {buffer ends} $ends_of {
  set worst ""
  foreach end $ends {
    set figures [hold_figures $end]
    if {$figures eq ""} {
      set worst ""
      break
    }
    if {$worst eq "" || [lindex $figures 0] < [lindex [lindex $worst 1] 0]} {
      set worst [list $end $figures]
    }
  }
  if {$worst eq ""} {
    dict incr counts unread
    continue
  }
  lassign $worst end figures
  lassign $figures slack without kind skew
  if {$kind eq "port"} {
    set cause port
  } elseif {$kind eq "crossing"} {
    set cause [expr {$without + $allowance >= 0 ? "crossing_allowance" : "crossing_short"}]
  } elseif {$without >= $margin} {
    set cause unneeded
  } elseif {$without >= 0} {
    set cause margin
  } elseif {$skew > 0 && $without + $skew >= 0} {
    set cause skew
  } else {
    set cause short
  }
  dict incr counts $cause
  puts $report [format "%-20s %-64s %8s %8.1f %8.1f  %s" $buffer $end \
    [expr {$skew eq "" ? "-" : [format %.1f $skew]}] $slack $without $cause]
}
puts $report ""
foreach cause $causes {
  puts $report [format "hold causes: %-18s %6d buffers" $cause [dict get $counts $cause]]
}
close $report
if {[dict get $counts unread] > 0} {
  utl::error FLW 791 "[dict get $counts unread] hold buffers reach a data pin without a hold path or clock arrival"
}
