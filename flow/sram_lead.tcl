source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 5_route.sdc
read_spef [file join $::env(RESULTS_DIR) 6_final.spef]
source [file join [file dirname [info script]] clock_report.tcl]

# lead of each SRAM clock over the registers that launch into its inputs
# The launch of an input is the start of its worst hold path at the fast corner,
# and the lead is the mean and the least of their clock arrivals less the
# SRAM's own.
set report [open $::env(REPORTS_DIR)/6_sram_lead.rpt w]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  set clock_pin [macro_clock_sta_pin $inst]
  lassign [clock_pin_latency $clock_pin fast 0] clock sram_arrival
  set launches {}
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction==input"] {
    if {[get_full_name $pin] eq [get_full_name $clock_pin]} {
      continue
    }
    set path [lindex [find_timing_paths -path_delay min -to $pin -scenes fast] 0]
    if {$path eq ""} {
      continue
    }
    set start [get_cells -quiet -of_objects [get_property [lindex [get_property $path points] 0] pin]]
    if {$start eq "" || [get_full_name $start] eq ""} {
      continue
    }
    lappend launches [lindex [clock_pin_latency [get_pins [get_full_name $start]/CLK] fast 0] 1]
  }
  if {[llength $launches] == 0} {
    utl::error FLW 795 "no register launches into $name"
  }
  set mean [expr {[tcl::mathop::+ {*}$launches] / [llength $launches]}]
  set least [tcl::mathfunc::min {*}$launches]
  puts $report [format "sram lead: %-24s clock %.1f ps, launches mean %.1f least %.1f, lead %.1f (mean) %.1f (least), %d inputs" \
    $name $sram_arrival $mean $least [expr {$mean - $sram_arrival}] [expr {$least - $sram_arrival}] [llength $launches]]
}
close $report
