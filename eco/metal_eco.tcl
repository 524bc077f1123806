source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc
source [file join [file dirname [info script]] .. flow clock_report.tcl]
source [file join [file dirname [info script]] spare_map.tcl]

# the logic list of the change, named by make
if {![info exists ::env(ECO_LIST)] || ![file isfile $::env(ECO_LIST)]} {
  error "eco: ECO_LIST must name the logic list of the change"
}
set list_file $::env(ECO_LIST)
set report_file $::env(REPORTS_DIR)/6_0_metal_eco.rpt

# the logic list, its base sources resolved before any pin moves
lassign [read_eco_list $list_file] cells connects
set anchors [load_anchors $connects]
set connects [expand_loads $connects]
set cells [resolve_sources $cells]

# each new cell on the nearest free spare of its kind, from the places of what it connects to
set places [cell_places $cells $connects $anchors]
set mapping [map_on_spares $cells $places [dict keys $anchors]]

# a trial on the placed base stops at the mapping, with each cell's distance from its place
if {[info exists ::env(ECO_TRIAL)] && $::env(ECO_TRIAL)} {
  write_trial_report $::env(REPORTS_DIR)/6_0_metal_eco_trial.rpt $cells $places $mapping
  exit
}

global_route -start_incremental
set touched [apply_eco $cells $connects $mapping]

# new flops into a chain of their own clock, next to the nearest link of that chain
set touched [concat $touched [stitch_new_flops $cells $mapping]]

set rerouted 0
foreach net [lsort -unique $touched] {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "eco: [dict size $cells] spare cells used, $rerouted nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_metal_eco_drc.rpt -droute_end_iter 64 -verbose 1
global_connect

# the report: each function, its spare, its reach and its worst slack at SS and FF
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
read_constraints
write_eco_report $report_file $cells $connects $mapping
report_worst_slack -max
report_worst_slack -min

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
