source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

proc unit_of {name} {
  set parts [split $name .]
  if {[llength $parts] < 2} {
    return top
  }
  return [join [lrange $parts 0 [expr {min(1, [llength $parts] - 2)}]] .]
}

proc depth_of {path} {
  set depth 0
  foreach point [get_property $path points] {
    if {[get_property [get_property $point pin] direction] eq "output"} {
      incr depth
    }
  }
  return [expr {$depth - 1}]
}

set report [open $::env(REPORTS_DIR)/3_place_timing.rpt w]

# slow corner, setup, by clock
# Times are in the SDC's unit, picoseconds.
puts $report "corner slow, estimated placement parasitics, ideal clocks"
foreach clock {clk clk_cfg} {
  set paths [find_timing_paths -path_delay max -corner slow -path_group $clock -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0.0]
  set total 0.0
  foreach path $paths {
    set total [expr {$total + [get_property $path slack]}]
  }
  set worst [get_property [lindex [find_timing_paths -path_delay max -corner slow -path_group $clock] 0] slack]
  puts $report [format "clock %-8s wns %8.1f ps  tns %9.1f ps  failing endpoints %d" $clock $worst $total [llength $paths]]
}

# worst endpoints, with the units of their ends and their depth in cells
set worst_paths {}
foreach clock {clk clk_cfg} {
  lappend worst_paths {*}[find_timing_paths -path_delay max -corner slow -path_group $clock -group_path_count 20 \
    -endpoint_path_count 1]
}
set worst_paths [lrange [lsort -command {apply {{a b} {
  expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
}}} $worst_paths] 0 19]
puts $report ""
puts $report [format "%8s %5s  %-24s %-24s %s" slack depth "start unit" "end unit" "start -> end"]
foreach path $worst_paths {
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  puts $report [format "%8.1f %5d  %-24s %-24s %s -> %s" [get_property $path slack] [depth_of $path] \
    [unit_of $from] [unit_of $to] $from $to]
}

# failing endpoints by unit
set units {}
foreach clock {clk clk_cfg} {
  foreach path [find_timing_paths -path_delay max -corner slow -path_group $clock -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0.0] {
    set unit [unit_of [get_full_name [get_property $path endpoint]]]
    set slack [get_property $path slack]
    if {![dict exists $units $unit]} {
      dict set units $unit [list $slack 0]
    }
    lassign [dict get $units $unit] worst count
    dict set units $unit [list [expr {min($worst, $slack)}] [expr {$count + 1}]]
  }
}
puts $report ""
dict for {unit figures} $units {
  puts $report [format "unit %-24s wns %8.1f ps  failing endpoints %d" $unit {*}$figures]
}
close $report

report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  > $::env(REPORTS_DIR)/3_place_paths.rpt
report_design_area
check_setup -verbose -unconstrained_endpoints

# threshold mix
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set vt [open $::env(REPORTS_DIR)/3_place_vt.rpt w]
puts $vt [format "cells %d slvt %d share %.1f %%" $cells $slvt [expr {100.0 * $slvt / $cells}]]
close $vt

write_def $::env(RESULTS_DIR)/3_place.def
