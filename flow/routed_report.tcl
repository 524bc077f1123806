source [file join [file dirname [info script]] clock_report.tcl]

# clock tree and slack on the extracted layout
read_constraints
report_clock_tree "routed"
report_sram_clocks "routed"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
