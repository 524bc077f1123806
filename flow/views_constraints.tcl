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
