# bounded threshold swap
# Cells on the paths that still miss take their SLVT twin, the worst endpoints
# first, until those paths meet or SLVT cells reach the given share of all
# cells. The twins have the same footprint, so no cell moves.
proc swap_to_slvt {share} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set budget [expr {int($share * $cells) - $slvt}]
  puts [format "vt swap: %d of %d cells are SLVT, %d more allowed at %.1f %%" $slvt $cells $budget [expr {100 * $share}]]

  set swapped 0
  for {set round 0} {$round < 50 && $budget > 0} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0.0]
    if {[llength $paths] == 0} {
      break
    }
    set round_swaps 0
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_full_name [get_property $point pin]]
        set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
        if {$inst eq "NULL" || [$inst isDoNotTouch]} {
          continue
        }
        set name [[$inst getMaster] getName]
        if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin_name]} {
          continue
        }
        set twin [$db findMaster $twin_name]
        if {$twin eq "NULL" || $twin eq ""} {
          continue
        }
        $inst swapMaster $twin
        incr round_swaps
        incr budget -1
        if {$budget <= 0} {
          break
        }
      }
      if {$budget <= 0} {
        break
      }
    }
    incr swapped $round_swaps
    if {$round_swaps == 0} {
      break
    }
  }
  puts "vt swap: $swapped cells swapped to SLVT"
  report_worst_slack -max
}
