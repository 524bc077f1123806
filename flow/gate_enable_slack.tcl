source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ENABLE_ODB) $::env(ENABLE_SDC)
if {$::env(ENABLE_SPEF) ne ""} {
  read_spef [file join $::env(RESULTS_DIR) $::env(ENABLE_SPEF)]
} else {
  estimate_parasitics -placement
}
source [file join [file dirname [info script]] stages.tcl]

# enable of every clock gate, worst setup slack, by unit
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates] == 0} {
  utl::error FLW 781 "no clock gates in $::env(ENABLE_ODB)"
}
set report [open $::env(REPORTS_DIR)/$::env(ENABLE_REPORT) w]
puts $report "clock gate enables, setup at the slow corner, $::env(ENABLE_ODB)[expr {$::env(ENABLE_SPEF) ne "" ? " with $::env(ENABLE_SPEF)" : " on placement estimates"}]"
puts $report [format "%-72s %9s %10s" gate registers "slack ps"]
set worst_by_unit [dict create]
set unread 0
foreach gate [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $gates] {
  set name [get_full_name $gate]
  set enable [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
  set slack [worst_slack $enable]
  if {$slack eq "inf"} {
    incr unread
    puts $report [format "%-72s %9s %10s" $name - untimed]
    continue
  }
  set gated [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]
  set registers [llength [get_fanout -from $gated -endpoints_only -flat -only_cells]]
  puts $report [format "%-72s %9d %10.1f" $name $registers $slack]
  set unit [lindex [split $name .] 0]
  if {![dict exists $worst_by_unit $unit] || $slack < [dict get $worst_by_unit $unit]} {
    dict set worst_by_unit $unit $slack
  }
}
puts $report ""
dict for {unit slack} $worst_by_unit {
  puts $report [format "worst enable slack %-12s %8.1f ps" $unit $slack]
}
puts $report "[llength $gates] gates, $unread untimed"
close $report
if {$unread > 0} {
  utl::error FLW 782 "$unread clock gate enables are untimed"
}
