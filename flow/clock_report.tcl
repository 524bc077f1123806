# clock tree figures
# Latency is the mean of early and late arrival at each register clock pin, as
# the port budgets count it, for each clock and corner. Port registers are those
# that an input other than the resets and scan_en reaches, or that reach an
# output, and their spread is read against that mean. Slew is the worst over
# the corners loaded, at every pin of the clock network.
proc clock_pin_latency {pin corner rise} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  foreach line [split $text "\n"] {
    if {[regexp {\(([^ ]+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
      return [list $clock [expr {($early + $late) / 2 - $rise}]]
    }
  }
  return {}
}

# clock pin of a macro, by the use that its LEF gives the pin
proc macro_clock_pin {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend pins $iterm
    }
  }
  if {[llength $pins] != 1} {
    utl::error FLW 755 "macro [$inst getName] has [llength $pins] clock pins"
  }
  return [lindex $pins 0]
}

proc macro_clock_sta_pin {inst} {
  get_pins "[$inst getName]/[[[macro_clock_pin $inst] getMTerm] getName]"
}

proc worst_path_slack {args} {
  set slacks [lmap path [find_timing_paths {*}$args -group_path_count 1] {get_property $path slack}]
  if {[llength $slacks] == 0} {
    return ""
  }
  return [tcl::mathfunc::min {*}$slacks]
}

# SRAM clock figures
# Latency is read against the mean register arrival of the SRAM's clock, given
# in a dict {clock {corner mean}} that the caller names and that is filled
# on first use. Setup is read at the slow corner, at the inputs
# (write) and from the clock pin (read), and hold at the inputs at the fast
# corner, where it binds.
proc sram_clock_figures {inst means_name} {
  upvar 1 $means_name means
  set name [$inst getName]
  set clock_pin [macro_clock_sta_pin $inst]
  # With SRAM_CLOCK_ENABLE_FLOOR set, the chip enable's setup is a figure of
  # its own (setup_enable), apart from the other inputs.
  set split_enable [info exists ::env(SRAM_CLOCK_ENABLE_FLOOR)]
  set inputs {}
  set enables {}
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    if {[get_full_name $pin] eq [get_full_name $clock_pin]} {
      continue
    }
    if {$split_enable && [get_property $pin lib_pin_name] eq "ce_in"} {
      lappend enables $pin
    } else {
      lappend inputs $pin
    }
  }
  set figures [dict create]
  foreach corner {slow fast} {
    set found [clock_pin_latency $clock_pin $corner 0.0]
    if {$found eq ""} {
      utl::error FLW 756 "no clock reaches $name at the $corner corner"
    }
    lassign $found clock arrival
    if {![dict exists $means $clock $corner]} {
      dict set means $clock $corner [mean_clock_arrival $clock $corner]
    }
    dict set figures arrival_$corner $arrival
    dict set figures latency_$corner [expr {$arrival - [dict get $means $clock $corner]}]
  }
  dict set figures clock $clock
  dict set figures setup_in [worst_path_slack -path_delay max -to $inputs -scenes slow]
  if {$split_enable} {
    if {[llength $enables] != 1} {
      utl::error FLW 801 "$name has [llength $enables] chip enable pins (ce_in)"
    }
    dict set figures setup_enable [worst_path_slack -path_delay max -to $enables -scenes slow]
  }
  dict set figures setup_read [worst_path_slack -path_delay max -from $clock_pin -scenes slow]
  dict set figures hold_in [worst_path_slack -path_delay min -to [concat $inputs $enables] -scenes fast]
  dict for {key value} $figures {
    if {$value eq ""} {
      utl::error FLW 757 "no timed path for the $key figure of $name"
    }
  }
  dict set figures slew [get_property $clock_pin slew_max]
  return $figures
}

proc format_sram_clock {name figures} {
  dict with figures {
    set text [format "%s at %+.1f ps (slow) and %+.1f ps (fast) from the mean of %s, setup %+.1f ps at the inputs and\
      %+.1f ps on the read path (slow), hold %+.1f ps at the inputs (fast), clock pin slew %.1f ps" $name \
      $latency_slow $latency_fast $clock $setup_in $setup_read $hold_in $slew]
  }
  if {[dict exists $figures setup_enable]} {
    append text [format ", chip enable setup %+.1f ps (slow)" [dict get $figures setup_enable]]
  }
  return $text
}

proc report_sram_clocks {title} {
  puts "SRAM clocks, $title"
  set means [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set figures [sram_clock_figures $inst means]
      puts "  [format_sram_clock [$inst getName] $figures]"
    }
  }
}

proc report_clock_tree {title} {
  set port_pins {}
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_name $port] ni {scan_en rst_n rst_cfg_n}} {
      lappend inputs $port
    }
  }
  foreach pin [get_fanout -from $inputs -endpoints_only] {
    set inst [$pin instance]
    if {$inst ne "NULL" && ![get_property $inst is_macro]} {
      dict set port_pins "[get_full_name $inst]/CLK" 1
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    if {[get_property $pin is_register_clock]} {
      dict set port_pins [get_full_name $pin] 1
    }
  }

  # The helper counts the macros' clock pins with the registers here, which
  # moves its mean by under 0.1 ps, but their lead would set the spread.
  set macro_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      dict set macro_pins [get_full_name [macro_clock_sta_pin $inst]] 1
    }
  }

  puts "clock tree, $title"
  puts [format "  %-8s %-5s %7s %7s %7s %7s %9s %9s" clock corner min mean max skew "port min" "port max"]
  foreach clock {clk clk_cfg} {
    set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
    dict for {corner pins} [::clock_arrival::sinks $clock] {
      set pins [dict filter $pins script {pin latency} {
        expr {![dict exists $macro_pins [get_full_name $pin]]}
      }]
      set values [dict values $pins]
      set mean [::clock_arrival::mean $pins]
      set port_values {}
      dict for {pin latency} $pins {
        if {[dict exists $port_pins [get_full_name $pin]]} {
          lappend port_values [expr {$latency - $mean}]
        }
      }
      if {[llength $port_values] == 0} {
        set port_values {0 0}
      }
      puts [format "  %-8s %-5s %7.1f %7.1f %7.1f %7.1f %+9.1f %+9.1f" $clock $corner \
        [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] \
        [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] \
        [tcl::mathfunc::min {*}$port_values] [tcl::mathfunc::max {*}$port_values]]
      foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} {
          continue
        }
        set latency [clock_pin_latency [macro_clock_sta_pin $inst] $corner $rise]
        if {[lindex $latency 0] eq $clock} {
          puts [format "  %-8s %-5s   macro %s at %+.1f ps from the mean" $clock $corner \
            [$inst getName] [expr {[lindex $latency 1] - $mean}]]
        }
      }
    }
  }

  set worst 0.0
  set worst_pin ""
  set pins [get_pins -hierarchical * -filter "is_clock == 1 && direction == input"]
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  set count [llength $pins]
  puts [format "  clock pin slew: worst %.1f ps at %s, over %d pins" $worst $worst_pin $count]
}

# committed constraints on a built tree
# The flow's own copies hold the port delays of an earlier tree, or of ideal
# clocks, or of the other mode, which are taken off before a file is read.
proc read_constraints {{sdc_file ""}} {
  if {$sdc_file eq ""} {
    set sdc_file $::env(FUNC_SDC_FILE)
  }
  set ::clock_tree_built 1
  unset_input_delay [all_inputs]
  unset_output_delay [all_outputs]
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
}

# scan enable pins of the scan flops
proc scan_enable_pins {} {
  return [get_pins -of_objects [get_cells -of_objects [get_pins -hierarchical */SI]] -filter "name == SE"]
}

# shift constraints with scan_en held at the scan flops
# The committed file holds the scan_en port at 1. OpenSTA then passes no
# rising edge through a clock gate whose test enable is held at 1, and leaves
# every register behind such a gate untimed in shift. The flow holds the scan
# enable pin of each scan flop instead, and leaves the port and the gates free.
proc read_shift_constraints {} {
  read_constraints $::env(SHIFT_SDC_FILE)
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [scan_enable_pins]
}
