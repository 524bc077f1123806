source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(GROUP_ODB) $::env(GROUP_SDC)
if {$::env(GROUP_SPEF) ne ""} {
  read_spef $::env(GROUP_SPEF)
} elseif {$::env(GROUP_PARASITICS) eq "global_route"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
source [file join [file dirname [info script]] stages.tcl]

set report [open $::env(GROUP_REPORT) w]
puts $report "worst setup slack by path group, slow corner, [string map {_ " "} $::env(GROUP_PARASITICS)] parasitics"
puts $report [format "%-44s %10s %9s" group "slack ps" endpoints]

proc report_group {report name pins} {
  set worst [worst_slack $pins]
  if {$worst == inf} {
    utl::error FLW 791 "path group $name has no timed endpoint"
  }
  puts $report [format "%-44s %10.1f %9d" $name $worst [llength $pins]]
}

# registers and macro inputs by unit
# A register's endpoint is its D pin, a clock gate's its enable, and an SRAM's every input but the clock.
set unit_patterns {
  u_ingress.* ingress
  u_queues.* queues
  u_merger.* merger
  u_regs.* "register file"
  u_grid.u_stream.* stream-out
  u_grid.u_clear.* "grid clear"
  u_latency.* "latency counter"
}
set unit_pins [dict create]
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  foreach {pattern unit} $unit_patterns {
    if {![string match $pattern $name]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
      set port [get_name [get_property $pin liberty_port]]
      set macro [regexp {\.u_ram(_lo|_hi)?$} $name]
      if {$port in {D ENA} || ($macro && ![string match clk* $port])} {
        dict lappend unit_pins $unit $pin
      }
    }
    break
  }
}
foreach {pattern unit} $unit_patterns {
  if {[dict exists $unit_pins $unit]} {
    report_group $report "unit $unit" [dict get $unit_pins $unit]
  }
}

# pipeline stages after the merger
set stages [post_merge_stages]
foreach key [lsort -dictionary [dict keys $stages]] {
  lassign $key cycle unit
  report_group $report "cycle $cycle $unit" [dict get $stages $key]
}

# crossings and ports
proc report_paths {report name args} {
  set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    utl::error FLW 792 "path group $name has no timed path"
  }
  set worst [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
  puts $report [format "%-44s %10.1f" $name $worst]
}
report_paths $report "crossing clk_cfg to clk" -from [get_clocks clk_cfg] -to [get_clocks clk]
report_paths $report "crossing clk to clk_cfg" -from [get_clocks clk] -to [get_clocks clk_cfg]
report_paths $report "port det_ inputs" -from [get_ports {det_tvalid det_tdata[*] det_tid[*]}]
report_paths $report "port det_tready" -to [get_ports det_tready]
report_paths $report "port grid_tready" -from [get_ports grid_tready]
report_paths $report "port grid_ outputs" -to [get_ports {grid_tvalid grid_tdata[*] grid_tlast grid_tuser}]
report_paths $report "port cfg_ inputs" -from [get_ports {cfg_awvalid cfg_awaddr[*] cfg_wvalid cfg_wdata[*] cfg_wstrb[*] cfg_bready cfg_arvalid cfg_araddr[*] cfg_rready}]
report_paths $report "port cfg_ outputs" -to [get_ports {cfg_awready cfg_wready cfg_bvalid cfg_bresp[*] cfg_arready cfg_rvalid cfg_rdata[*] cfg_rresp[*]}]
report_paths $report "all paths"
close $report
