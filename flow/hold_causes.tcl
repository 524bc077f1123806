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

# hold buffers on data inputs, by the register pin that they serve
set buffers_of [dict create]
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} {
    continue
  }
  foreach end [chain_ends $inst] {
    lassign [split $end /] cell pin
    set master [[[$block findInst $cell] getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master] && $pin eq "D"} {
      dict lappend buffers_of $end [$inst getName]
    }
  }
}

# For each such pin, the worst hold path at the fast corner: the skew between the launch and capture
# clock pins, and the slack that the path would have without its hold buffers. A path that would meet
# hold at zero skew owes its buffers to the skew, one that would miss even then is short. A path from
# clk_cfg into clk also pays the port-to-port allowance between the clocks, which the constraints give
# clk_cfg as early and late source latency, so such paths are counted apart with that allowance added.
set allowance 30.0
set report [open $::env(REPORTS_DIR)/$::env(CAUSES_REPORT) w]
puts $report [format "%-64s %7s %8s %8s %8s  %s" endpoint buffers skew slack without cause]
set causes {skew both short crossing_allowance crossing_short port unread}
set counts [dict create]
set buffer_counts [dict create]
foreach cause $causes {
  dict set counts $cause 0
  dict set buffer_counts $cause 0
}
dict for {end names} $buffers_of {
  set buffer_set [lsort -unique $names]
  set path [lindex [find_timing_paths -path_delay min -to [get_pins $end] -scenes fast -group_path_count 1] 0]
  if {$path eq ""} {
    dict incr counts unread
    dict incr buffer_counts unread [llength $buffer_set]
    continue
  }
  set slack [get_property $path slack]
  set points [get_property $path points]
  set start_cell [get_cells -quiet -of_objects [get_property [lindex $points 0] pin]]
  set buffer_delay 0.0
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set cell [get_full_name [get_cells -quiet -of_objects $pin]]
    if {$previous ne "" && [lsearch -exact $buffer_set $cell] >= 0 && [get_property $pin direction] eq "output"} {
      set buffer_delay [expr {$buffer_delay + [get_property $point arrival] - [get_property $previous arrival]}]
    }
    set previous $point
  }
  set without [expr {$slack - $buffer_delay}]
  if {$start_cell eq "" || [get_full_name $start_cell] eq ""} {
    dict incr counts port
    dict incr buffer_counts port [llength $buffer_set]
    puts $report [format "%-64s %7d %8s %8.1f %8.1f  %s" $end [llength $buffer_set] - $slack $without port]
    continue
  }
  lassign [clock_pin_latency [get_pins [get_full_name $start_cell]/CLK] fast 0] launch_clock launch
  lassign [clock_pin_latency [get_pins [lindex [split $end /] 0]/CLK] fast 0] capture_clock capture
  if {$launch eq "" || $capture eq ""} {
    dict incr counts unread
    dict incr buffer_counts unread [llength $buffer_set]
    continue
  }
  set skew [expr {$capture - $launch}]
  if {$launch_clock ne $capture_clock} {
    set cause [expr {$without + $skew + $allowance >= 0 ? "crossing_allowance" : "crossing_short"}]
  } elseif {$without + $skew >= 0} {
    set cause skew
  } elseif {$skew <= 0} {
    set cause short
  } else {
    set cause both
  }
  dict incr counts $cause
  dict incr buffer_counts $cause [llength $buffer_set]
  puts $report [format "%-64s %7d %8.1f %8.1f %8.1f  %s" $end [llength $buffer_set] $skew $slack $without $cause]
}
puts $report ""
foreach cause $causes {
  puts $report [format "hold causes: %-18s %6d endpoints %6d buffers" $cause [dict get $counts $cause] [dict get $buffer_counts $cause]]
}
close $report
if {[dict get $counts unread] > 0} {
  utl::error FLW 791 "[dict get $counts unread] endpoints with hold buffers have no hold path or clock arrival"
}
