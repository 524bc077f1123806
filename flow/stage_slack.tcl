source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_ODB) $::env(STAGE_SDC)
read_spef [file join $::env(RESULTS_DIR) $::env(STAGE_SPEF)]
source [file join [file dirname [info script]] stages.tcl]

set period [tcl::mathfunc::min {*}[lmap clock [all_clocks] {get_property $clock period}]]
set fanout_delay_limit [expr {0.1 * $period}]
set stage_pins [post_merge_stages]
set report [open $::env(REPORTS_DIR)/6_stage_slack.rpt w]
puts $report "stages after the merger, slow corner, $::env(STAGE_ODB) with $::env(STAGE_SPEF), propagated clocks"
puts $report [format "%5s  %-20s %9s %9s %9s %10s  %s" cycle unit endpoints worst tree "set by" "worst path"]
foreach stage [stage_order $stage_pins] {
  set pins [dict get $stage_pins $stage]
  lassign [path_split $pins] tree startpoint endpoint
  puts $report [format "%5d  %-20s %9d %9s %9.1f %10s  %s to %s" {*}$stage [llength $pins] \
    [format %.1f [worst_slack $pins]] $tree [expr {$tree >= $fanout_delay_limit ? "fan-out" : "logic"}] \
    $startpoint $endpoint]
}
close $report
