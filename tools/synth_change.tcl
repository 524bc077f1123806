set libraries [lassign $argv out_dir top source sdc_file threads]
set_thread_count $threads

foreach library $libraries {
  read_liberty $library
}

# the cells of the layout flow: no xp cells, no SLVT and no RVT
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* *_ASAP7_75t_R *_ASAP7_75t_SL}
read_rtl -top $top $source
read_sdc $sdc_file
synthesize

report_results
report_checks
report_cell_usage -flat
write_netlist $out_dir/$top.v
