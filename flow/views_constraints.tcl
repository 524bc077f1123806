# the one corner that CORNER names, with the SRAMs' typical views
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(VIEWS_DATABASE)
read_spef $::env(VIEWS_SPEF)

# committed constraints, as sign-off reads them on the built tree
set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODE_SDC)
set_propagated_clock [all_clocks]

# scan_en held at the scan flops in shift
# The committed shift file holds the scan_en port at 1, and OpenSTA passes no
# rising edge through a clock gate whose test enable is held at 1, so every
# register behind a gate would be untimed. The port and the gates stay free,
# and the scan enable pin of each scan flop on the scan_en tree is held
# instead, as the flow times shift. The spare flops' enables are tied off.
if {$::env(VIEWS_MODE) eq "shift"} {
  set scan_enables {}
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
        } elseif {[get_property $pin name] eq "SE"
                  && [llength [get_pins -quiet -of_objects $cell -filter "name == SI"]] > 0} {
          lappend scan_enables $pin
        }
      }
    }
    set nets $next
  }
  if {[llength $scan_enables] == 0} {
    error "views: no scan flops on the scan_en tree"
  }
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 $scan_enables
  puts "views: scan_en held at [llength $scan_enables] scan flops"
}
report_worst_slack -max
report_worst_slack -min
write_sdc -digits 4 $::env(VIEWS_OUT).full

# The timing model would count the clock ports' driving cell into every arc,
# and the top drives those ports with its own tree, so the clock ports lose
# their driving cell here. Data ports keep theirs.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set input [open $::env(VIEWS_OUT).full]
set output [open $::env(VIEWS_OUT) w]
set dropped 0
while {[gets $input line] >= 0} {
  if {[regexp {^set_driving_cell .*\[get_ports \{([^\}]+)\}\]$} $line -> port] && $port in $clock_ports} {
    incr dropped
    continue
  }
  puts $output $line
}
close $input
close $output
if {$dropped != [llength $clock_ports]} {
  error "views: $dropped driving cells taken off [llength $clock_ports] clock ports ($clock_ports)"
}
puts "views: driving cell taken off $clock_ports"
