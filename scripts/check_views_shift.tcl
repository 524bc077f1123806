# timed scan inputs of one delivered shift constraint file
foreach library $::env(SHIFT_LIBS) {
  read_liberty $library
}
read_verilog $::env(SHIFT_NETLIST)
link_design egf

# scan flops hang on the scan_en tree of buffers and inverters
set enables {}
set nets [get_nets scan_en]
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set lib_cell [get_lib_cells -of_objects $cell]
      if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend next [get_nets -of_objects $output]
        }
      } elseif {[get_property $pin name] eq "SE"} {
        lappend enables $pin
      }
    }
  }
  set nets $next
}
set scan_inputs {}
foreach pin $enables {
  lappend scan_inputs {*}[get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "name == SI"]
}
set all_scan_inputs [get_pins -hierarchical */SI]

read_spef $::env(SHIFT_SPEF)
read_sdc $::env(SHIFT_SDC)
set timed 0
set worst 1e30
foreach pin $scan_inputs {
  set slack [get_property $pin slack_min]
  if {[string is double -strict $slack] && abs($slack) < 1e20} {
    incr timed
    set worst [expr {min($worst, $slack)}]
  }
}
puts "shift count: [llength $scan_inputs] [llength $all_scan_inputs] $timed $worst"
