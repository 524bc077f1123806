proc worst_slack {pins} {
  set worst inf
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < 1e20 && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# pipeline stages after the merger, as a dict of endpoint pins by cycle and unit
# A register's cycle is the number of register stages between it and the release register, so that the
# grouping follows the RTL without a list of its registers. The grid banks count as a stage, and each of
# their input pins is grouped by the cycle in which the release first reaches it.
set ::stage_units {
  u_comp.* compensation
  u_sensor.* "sensor model"
  u_grid.u_scheduler.* "row scheduler"
  u_grid.g_lane* lanes
  u_grid.g_update* "bank update units"
  u_grid.u_bank*.u_ram* "grid banks"
}

proc post_merge_stages {{last_cycle 17}} {
  set reached [dict create]
  set stage_pins [dict create]
  set frontier [lmap cell [all_registers -cells] {
    if {![string match u_merger.rel_* [get_full_name $cell]]} continue
    set cell
  }]
  set cycle 0
  while {[llength $frontier] > 0 && $cycle < $last_cycle} {
    incr cycle
    set outputs [get_pins -of_objects $frontier -filter "direction==output"]
    set next {}
    foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
      if {[get_property $pin is_port]} {
        continue
      }
      set cell [get_property $pin instance]
      set name [get_full_name $cell]
      set macro [regexp {\.u_ram(_lo|_hi)?$} $name]
      if {!$macro && [get_name [get_property $pin liberty_port]] ne "D"} {
        continue
      }
      set key [expr {$macro ? [get_full_name $pin] : $name}]
      if {[dict exists $reached $key]} {
        continue
      }
      dict for {pattern unit} $::stage_units {
        if {[string match $pattern $name]} {
          dict set reached $key 1
          dict lappend stage_pins [list $cycle $unit] $pin
          if {!$macro || ![dict exists $reached $name]} {
            dict set reached $name 1
            lappend next $cell
          }
          break
        }
      }
    }
    set frontier $next
  }
  return $stage_pins
}

# stages by cycle, and by unit in the order above
proc stage_order {stage_pins} {
  set units [dict values $::stage_units]
  set order [lmap stage [dict keys $stage_pins] {
    list [format "%03d %02d" [lindex $stage 0] [lsearch $units [lindex $stage 1]]] $stage
  }]
  return [lmap entry [lsort -index 0 $order] {lindex $entry 1}]
}

# time from the start of the worst path into a set of pins to its first logic cell, and its start and end
proc path_split {pins} {
  set path [lindex [find_timing_paths -to $pins -path_delay max] 0]
  if {$path eq ""} {
    return [list 0 - -]
  }
  set start ""
  set tree 0.0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set arrival [get_property $point arrival]
    if {$start eq ""} {
      if {[get_property $pin direction] eq "output"} {
        set start $arrival
      }
      continue
    }
    set tree [expr {$arrival - $start}]
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set cell [lindex [get_lib_cells -quiet */[get_property [get_property $pin instance] ref_name]] 0]
    if {$cell eq "" || (![get_property $cell is_buffer] && ![get_property $cell is_inverter])} {
      break
    }
  }
  return [list $tree [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
