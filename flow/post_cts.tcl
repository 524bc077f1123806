# Port budgets count from the clock tree's mean arrival, so the constraints are
# read again once the tree exists and before the setup and hold repair.
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup on LVT, then SLVT on what still misses
# Two points of the 28% limit are left for a swap after global routing.
repair_timing_helper -setup
source [file join [file dirname [info script]] vt_swap.tcl]
swap_to_slvt 0.26

repair_timing_helper
detailed_placement
check_placement
