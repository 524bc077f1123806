# cells that the layout added to the synthesized netlist, by kind
# A synthesized cell keeps the name that synthesis gave it (an escaped RTL
# name, a u_ path or a number between underscores), and every cell that a
# layout step adds carries the name that the step gives it. Hold buffers are
# sorted by what their chain drives: the SRAM inputs, the scan inputs, the rest.
read_db $::env(KINDS_ODB)
set block [ord::get_db_block]

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# buffers and inverters behind a net, up to the first other cell
proc buffer_tree {net} {
  set tree {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst] && [output_net $inst] ne "NULL"} {
        lappend tree $inst
        lappend nets [output_net $inst]
      }
    }
  }
  return $tree
}

# what a hold buffer chain from this cell drives: a macro input, a scan input
# or another pin, in that order where it drives more than one kind
proc hold_target {inst} {
  set target data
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
        if {[[$load getMaster] getType] eq "BLOCK"} {
          return sram
        }
        if {[is_buffer $load]} {
          lappend next [output_net $load]
        } elseif {[[$iterm getMTerm] getName] eq "SI"} {
          set target scan
        }
      }
    }
    set nets $next
  }
  return $target
}

set scan_enable_tree {}
foreach inst [buffer_tree [[$block findBTerm scan_en] getNet]] {
  dict set scan_enable_tree [$inst getName] 1
}

set kinds {
  synthesized "synthesized cells still in place"
  copies "register copies and their buffers"
  clock "clock tree buffers and root delay buffers"
  scan_enable "scan_en buffer tree"
  scan_ends "scan output gates"
  ports "port buffers"
  scan_hold "hold buffers on scan inputs"
  sram_hold "hold buffers on SRAM inputs"
  data_hold "hold buffers on data inputs"
  repair "timing and slew repair buffers"
  rebuilt "logic rebuilt by timing repair"
  change "logic of the merger change, added by the ECO"
  ties "tie cells"
  spares "spare cells and their tie cells"
  physical "taps, edge cells, fill and decap"
}
set counts [dict create]
foreach {kind title} $kinds {
  dict set counts $kind 0
}
set unknown {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set type [[$inst getMaster] getType]
  if {[string match spare_* $name]} {
    set kind spares
  } elseif {$type ne "CORE" && $type ne "BLOCK" && ![string match CORE_TIE* $type]} {
    set kind physical
  } elseif {[string match CORE_TIE* $type]} {
    set kind ties
  } elseif {[regexp {_dup[0-9]+|\$_[A-Z0-9_]+_(buffer|inverter)(_[0-9]+)?$} $name]} {
    set kind copies
  } elseif {[dict exists $scan_enable_tree $name]} {
    set kind scan_enable
  } elseif {[regexp {^(clkbuf|sram_clock_buffer|clk_cfg_delay|clk_delay|clk_cfg_eco_delay|clk_eco_delay)} $name]} {
    set kind clock
  } elseif {[regexp {^(input|output|port_buffer)[0-9_]} $name]} {
    set kind ports
  } elseif {[string match scan_out_gate* $name]} {
    set kind scan_ends
  } elseif {[regexp {^(hold|eco_hold)} $name]} {
    set kind [hold_target $inst]_hold
  } elseif {[regexp {^(rebuffer|split|load_slew|wire|max_cap|max_length)} $name]} {
    set kind repair
  } elseif {[string match remap* $name]} {
    set kind rebuilt
  } elseif {[string match late_heads* $name]} {
    set kind change
  } elseif {[regexp {^(_[0-9]+_|u_|\\|rst)} $name]} {
    set kind synthesized
  } else {
    set kind unknown
    lappend unknown $name
  }
  dict incr counts $kind
}
if {[llength $unknown] > 0} {
  utl::error FLW 781 "[llength $unknown] cells of no known kind, such as [lrange $unknown 0 4]"
}

set logic 0
foreach {kind title} $kinds {
  if {$kind ne "physical" && $kind ne "spares"} {
    incr logic [dict get $counts $kind]
  }
}
puts "cell kinds: $::env(KINDS_ODB)"
foreach {kind title} $kinds {
  puts [format "cell kinds: %-45s %7d" $title [dict get $counts $kind]]
}
puts [format "cell kinds: %-45s %7d" "cells, physical and spare cells aside" $logic]
