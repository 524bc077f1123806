set libraries [lassign $argv out_dir file_list sdc_file threads]
set_thread_count $threads

foreach library $libraries {
  read_liberty $library
}

# The layout flow swaps every register for its scan twin, so only registers that have one are allowed
# (DFFHQx4 and DFFLQx4 have none), with no asynchronous controls and no latches. The small xp cells stay
# barred as in the layout flow, and the RVT library serves only the clock gate cell of the RTL.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* *_ASAP7_75t_R}

# registers keep their names and their polarity, so that sign-off pairs them with the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_n rst_cfg_n}

# sources
set sources {}
set include_options {}
set list_file [open $file_list]
foreach line [split [read $list_file] "\n"] {
  regsub {//.*$} $line {} line
  foreach word $line {
    if {[regexp {^\+incdir\+(.+)$} $word -> folder]} {
      lappend include_options -include [string trimright $folder +]
    } else {
      lappend sources $word
    }
  }
}
close $list_file
read_rtl -top egf {*}$include_options {*}$sources

read_sdc -read_dir /opt/signoff $sdc_file

# no inferred clock gates: their test enable would be tied low and stop the shift, so only the RTL's own
# gates, whose test enable is scan_en, gate clocks
synthesize -stages $out_dir/stages

report_results
report_checks -path_count 10 -format end
report_checks
report_cell_usage -flat
write_netlist $out_dir/egf.v
