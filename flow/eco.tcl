source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source [file join [file dirname [info script]] clock_report.tcl]
set margin $::env(HOLD_SLACK_MARGIN)

proc scan_port_misses {margin} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -from [get_ports {scan_in[*]}] -slack_max $margin \
      -group_path_count 100 -endpoint_path_count 1] {
    lappend pins [get_full_name [get_property [lindex [get_property $path points] end] pin]]
  }
  return $pins
}

# hold at the scan inputs in shift, on extracted wires
# The shift constraints time each scan input against both clocks, and the
# flow repairs that hold on estimated wires. A flop that misses once the
# layout is extracted gets a buffer ahead of its scan input.
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
read_constraints $::env(SHIFT_SDC_FILE)
set misses [scan_port_misses $margin]
puts "eco: [llength $misses] scan inputs within $margin ps of a hold miss: $misses"

global_route -start_incremental
remove_fillers
foreach pin $misses {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $pin] -buffer_name eco_hold -net_name eco_hold
}

# slew on the scan_en tree, on extracted wires
# Its tree is repaired at placement with the constant lifted (flow/post_resize.tcl),
# and no later repair sees it, so routes that grew since are repaired here.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 1 [get_ports scan_en]
detailed_placement
check_placement
global_route -end_incremental
filler_placement $::env(FILL_CELLS)
global_connect
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter 64 -verbose 1

# the result, extracted again
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
puts "eco: shift, [llength [scan_port_misses 0]] scan inputs miss hold"
report_worst_slack -min
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -violators
read_constraints
report_worst_slack -max
report_worst_slack -min
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
