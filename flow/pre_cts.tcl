# register copies from placed timing
source [file join [file dirname [info script]] duplicate.tcl]

# clock wires priced on M5
# The platform prices clock wires at 51 ohm/um, well above the 19 of M5, where
# the trunks are routed, which makes the tree too deep.
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree
# The tree builder balances the macros' 25 fF clock pins as a tree of their own,
# apart from the registers, which costs hold buffers on every macro input. The
# pins are hung on the built tree, ahead of the registers (flow/sram_clock.tcl).
source [file join [file dirname [info script]] clock_report.tcl]
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set pin [macro_clock_pin $inst]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 751 "macro [$inst getName] has no clock net"
  }
  lappend ::sram_clocks [list [$inst getName] [$net getName]]
  $pin disconnect
}
puts "clock tree: [llength $::sram_clocks] SRAM clock pins taken off the tree"

# spare flops off the tree
# Given the spare flops, the tree builder drew branches to them and balanced
# every leaf to the latest, which in a trial lengthened the clk tree by 32 ps.
# They are hung on the built tree instead (flow/post_cts.tcl).
set ::spare_flops {}
foreach inst [[ord::get_db_block] getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {[string match spare_g*_sdfh_* [$inst getName]] && ![string match spare_* [[$clock_pin getNet] getName]]} {
    $clock_pin disconnect
    lappend ::spare_flops [$inst getName]
  }
}
puts "clock tree: [llength $::spare_flops] spare flop clock pins taken off the tree"
