# later clock for the registers that write SRAMs far from the tree's trunk
# For each SRAM that SRAM_WRITE_DELAY names, the registers that launch into its
# inputs (the start of each input's worst hold path at the fast corner, as
# make layout-sram-lead reads them) get their clock through a buffer of
# SRAM_WRITE_DELAY_CELL, one for each leaf net that they hang on, beside them.
# That makes them later than the SRAM clock by the buffer's delay, within the
# limits of Clock scheduling in the specification: only leaves of clk, and
# neither port registers nor SRAM clocks; every path from those registers has
# hundreds of ps of setup to spare at SS, and the hold repair that follows
# keeps the flow's margin at their data inputs. The reset register, whose
# fan-out reaches the whole block, keeps its clock.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
# SRAM_WRITE_DELAY_CELL may name several cells, which then stand in series, the first on the leaf.
set masters {}
foreach cell $::env(SRAM_WRITE_DELAY_CELL) {
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    utl::error FLW 802 "SRAM_WRITE_DELAY_CELL $cell is not in the libraries"
  }
  lappend masters $master
}

estimate_parasitics -placement
set writers [dict create]
foreach name $::env(SRAM_WRITE_DELAY) {
  set macro [$block findInst $name]
  if {$macro eq "NULL"} {
    utl::error FLW 803 "SRAM_WRITE_DELAY names $name, which is not in the design"
  }
  set clock_pin [macro_clock_sta_pin $macro]
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction==input"] {
    if {[get_full_name $pin] eq [get_full_name $clock_pin]} {
      continue
    }
    set path [lindex [find_timing_paths -path_delay min -to $pin -scenes fast] 0]
    if {$path eq ""} {
      continue
    }
    set start [get_cells -quiet -of_objects [get_property [lindex [get_property $path points] 0] pin]]
    if {$start eq ""} {
      continue
    }
    set register [$block findInst [get_full_name $start]]
    if {$register eq "NULL" || [$register findITerm CLK] eq "NULL" || [string match rst* [$register getName]]} {
      continue
    }
    dict set writers [$register getName] $register
  }
}

# one buffer for each leaf net, at the centre of its registers
set leaves [dict create]
dict for {name register} $writers {
  set clock [[$register findITerm CLK] getNet]
  if {![string match clknet_* [$clock getName]]} {
    utl::error FLW 804 "$name hangs on [$clock getName], which is not a leaf of the tree"
  }
  dict lappend leaves [$clock getName] $register
}
set count 0
dict for {leaf registers} $leaves {
  set xs [lmap register $registers {lindex [$register getLocation] 0}]
  set ys [lmap register $registers {lindex [$register getLocation] 1}]
  set x [expr {double([tcl::mathop::+ {*}$xs]) / [llength $xs] / $unit}]
  set y [expr {double([tcl::mathop::+ {*}$ys]) / [llength $ys] / $unit}]
  set pins [lmap register $registers {get_pins "[$register getName]/CLK"}]
  # the last cell of the series goes in first, next to the registers, and each
  # one before it then drives the one after
  foreach master [lreverse $masters] {
    set buffer [insert_buffer -buffer_cell [$master getName] -load_pins $pins -location [list $x $y] \
      -buffer_name clkbuf_write -net_name clknet_write]
    set pins [get_pins "[get_full_name $buffer]/A"]
    incr count
  }
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "write delay: [dict size $writers] registers that write [llength $::env(SRAM_WRITE_DELAY)] SRAMs clocked through\
  $count buffers ([join [lmap master $masters {$master getName}] { then }] on each leaf)"
