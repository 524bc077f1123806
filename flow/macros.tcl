set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc to_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap {value step} {
  return [expr {int(ceil(double($value) / $step)) * $step}]
}

# core L: bounding box, and the notch's inner corner where the short rows end
set core [$block getCoreArea]
set notch_x [$core xMax]
foreach row [$block getRows] {
  set notch_x [expr {min($notch_x, [[$row getBBox] xMax])}]
}
set notch_y [$core yMax]
foreach row [$block getRows] {
  if {[[$row getBBox] xMax] == $notch_x} {
    set notch_y [expr {min($notch_y, [[$row getBBox] yMin])}]
  }
}

# macros by master and instance name
set banks {}
set queues {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  if {[$master getName] eq "fakeram7_256x256" && [regexp {u_bank([0-3])\W+u_ram$} $name -> index]} {
    dict set banks $index $inst
  } elseif {[$master getName] eq "fakeram_256x128" && [regexp {u_bank([0-3])\W+u_ram_(lo|hi)$} $name -> index half]} {
    dict set banks $index$half $inst
  } elseif {[$master getName] eq "fakeram_256x128" && [regexp {u_q([01])\W+u_ram$} $name -> index]} {
    dict set queues $index $inst
  } else {
    utl::error FLW 721 "macro $name ([$master getName]) has no place in the floorplan"
  }
}
set bank_macros [expr {$::env(MACRO_PLAN) eq "halves" ? 8 : 4}]
if {[dict size $banks] != $bank_macros || [dict size $queues] != 2} {
  utl::error FLW 722 "expected $bank_macros grid bank macros and two queue SRAMs"
}

# cells that serve one macro pin
# Each pin gets a register and a select or adder slice taken as three more
# register areas, and each input gets five hold buffers, placed at 55% density.
set register_area [expr {[[$db findMaster SDFHx1_ASAP7_75t_L] getWidth] * double($row_height)}]
set buffer_area [expr {[[$db findMaster BUFx2_ASAP7_75t_L] getWidth] * double($row_height)}]
set channel_density 0.55

proc pin_edge {master} {
  set edges {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$mterm getBBox]
    if {[$box xMin] == 0} {
      dict incr edges west
    } elseif {[$box xMax] == [$master getWidth]} {
      dict incr edges east
    } else {
      dict incr edges other
    }
  }
  return $edges
}

proc channel_width {master} {
  global register_area buffer_area channel_density
  set edges [pin_edge $master]
  if {[dict keys $edges] ne "west"} {
    utl::error FLW 723 "[$master getName] has pins off its west edge: $edges"
  }
  set cell_area 0.0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getName] eq "clk"} {
      continue
    }
    set cell_area [expr {$cell_area + 4 * $register_area}]
    if {[$mterm getIoType] eq "INPUT"} {
      set cell_area [expr {$cell_area + 5 * $buffer_area}]
    }
  }
  set pins [dict get $edges west]
  set width [expr {2 * $cell_area / [$master getHeight] / $channel_density}]
  puts [format "macros: %s has %d pins on its west edge, %.2f a micron, channel %.2f um" \
    [$master getName] $pins [expr {$pins / [to_um [$master getHeight]]}] [to_um $width]]
  return $width
}

# macro pins on their layer's tracks
# Every macro pin is an M4 stub on the pin edge, and the router reaches none
# that lies off an M4 track, so each macro's y is moved to the nearest place,
# up or down, where its first signal pin is on a track.
proc on_track {y master direction {flipped 0}} {
  set block [ord::get_db_block]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
      set layer [$box getTechLayer]
      set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$flipped} {
        set pin_y [expr {[$master getHeight] - $pin_y}]
      }
      break
    }
  }
  lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count step
  set offset [expr {($y + $pin_y - $origin) % $step}]
  if {$offset == 0} {
    return $y
  }
  if {$direction eq "up"} {
    return [expr {$y + $step - $offset}]
  }
  return [expr {$y - $offset}]
}

set bank_master [[lindex [dict values $banks] 0] getMaster]
set queue_master [[dict get $queues 0] getMaster]
set bank_channel [snap [channel_width $bank_master] $site_width]
set queue_channel [snap [channel_width $queue_master] $site_width]
set bank_width [$bank_master getWidth]
set queue_width [$queue_master getWidth]

if {$::env(MACRO_PLAN) eq "pairs"} {
  # lower band: bank pairs on the south edge, pins facing their channels
  set bottom [on_track [$core yMin] $bank_master up]
  set bank_x [dict create \
    0 [$core xMin] \
    1 [expr {[$core xMin] + $bank_width + $bank_channel}] \
    3 [expr {[$core xMax] - $bank_width}] \
    2 [expr {[$core xMax] - 2 * $bank_width - $bank_channel}]]
  set bank_y [dict create 0 $bottom 1 $bottom 2 $bottom 3 $bottom]
  set bank_orient [dict create 0 MY 1 R0 2 MY 3 R0]
  # PAIR_ORIENTATIONS turns banks 0 to 3, so that an inner bank can face the
  # stream-out
  if {[info exists ::env(PAIR_ORIENTATIONS)]} {
    set bank_orient [dict create {*}[concat {*}[lmap index {0 1 2 3} orient $::env(PAIR_ORIENTATIONS) {list $index $orient}]]]
  }

  # queue pair under the top edge, at the notch's inner corner
  # The ingress strip between the pair and the notch holds the detection
  # registers and the time correction.
  set ingress_width [snap [expr {17.28 * $dbu}] $site_width]
  set queue_bottom [expr {[$core yMin] + int(([$core yMax] - [$core yMin] - [$queue_master getHeight]) / $row_height) * $row_height}]
  set queue_bottom [on_track $queue_bottom $queue_master down]
  set queue_x [dict create \
    1 [expr {$notch_x - $ingress_width - $queue_width}] \
    0 [expr {$notch_x - $ingress_width - 2 * $queue_width - $queue_channel}]]
  set queue_orient [dict create 0 MY 1 R0]
} elseif {$::env(MACRO_PLAN) eq "halves"} {
  # lower band: each bank's two halves facing its channel, the stream-out
  # between banks 1 and 2 under the grid pins
  # The channels give way to the stream-out, which keeps release 2.0's width.
  # One bank of each side is mirrored top to bottom (MIRRORED_BANKS), so that
  # the read data of the two banks of a side, at the top of one's pin edge and
  # the bottom of the other's, cross the inner banks on M6 in separate bands.
  set rule_channel $bank_channel
  set stream_width [expr {round($::env(STREAM_BAND) * $dbu)}]
  set bank_channel [expr {int(([$core dx] - 8 * $bank_width - $stream_width) / 4 / $site_width) * $site_width}]
  puts [format "macros: bank channels %.2f um against the rule's %.2f um" [to_um $bank_channel] [to_um $rule_channel]]
  set pair_width [expr {2 * $bank_width + $bank_channel}]
  set west_x [dict create 0 [$core xMin] 1 [expr {[$core xMin] + $pair_width}] \
    3 [expr {[$core xMax] - $pair_width}] 2 [expr {[$core xMax] - 2 * $pair_width}]]
  set bank_x {}
  set bank_y {}
  set bank_orient {}
  foreach index {0 1 2 3} {
    set mirrored [expr {$index in $::env(MIRRORED_BANKS)}]
    set x [dict get $west_x $index]
    dict set bank_x ${index}lo $x
    dict set bank_x ${index}hi [expr {$x + $bank_width + $bank_channel}]
    dict set bank_orient ${index}lo [expr {$mirrored ? "R180" : "MY"}]
    dict set bank_orient ${index}hi [expr {$mirrored ? "MX" : "R0"}]
    foreach half {lo hi} {
      if {[info exists ::env(STREAM_FACING_HALVES)] && "$index$half" in $::env(STREAM_FACING_HALVES)} {
        dict set bank_orient $index$half [dict get {R0 MY MY R0 R180 MX MX R180} [dict get $bank_orient $index$half]]
      }
    }
    foreach half {lo hi} {
      dict set bank_y $index$half [on_track [$core yMin] $bank_master up $mirrored]
    }
  }

  # queue pair under the top edge, at the notch's inner corner, as in release 2.0
  set ingress_width [snap [expr {17.28 * $dbu}] $site_width]
  set queue_bottom [expr {[$core yMin] + int(([$core yMax] - [$core yMin] - [$queue_master getHeight]) / $row_height) * $row_height}]
  set queue_bottom [on_track $queue_bottom $queue_master down]
  set queue_x [dict create \
    1 [expr {$notch_x - $ingress_width - $queue_width}] \
    0 [expr {$notch_x - $ingress_width - 2 * $queue_width - $queue_channel}]]
  set queue_orient [dict create 0 MY 1 R0]
} elseif {$::env(MACRO_PLAN) eq "tiers"} {
  # bank tiers east of centre: pair A on the south edge, pair B under the
  # north edge, each facing its channel, and the stream-out band between them
  # The south tier is mirrored top to bottom, so that every bank's read data,
  # in the lower part of its pin edge, faces the band. A column along the east
  # edge keeps the grid stream's pins and registers off the banks.
  # The buses that fan out to all four update units (the write-back data and
  # the lane outputs) also run between the tiers along each bank channel, so
  # the channel is widened by the layout's margin for them.
  set bank_channel [expr {$bank_channel + [snap [expr {$::env(BANK_CHANNEL_MARGIN) * $dbu}] $site_width]}]
  set column [snap [expr {$::env(STREAM_COLUMN) * $dbu}] $site_width]
  set east_x [expr {[$core xMax] - $column - $bank_width}]
  set west_x [expr {$east_x - $bank_channel - $bank_width}]
  set bottom [on_track [$core yMin] $bank_master up 1]
  set top [expr {[$core yMin] + int(([$core yMax] - [$core yMin] - [$bank_master getHeight]) / $row_height) * $row_height}]
  set top [on_track $top $bank_master down]
  set bank_x [dict create 0 $west_x 1 $east_x 2 $west_x 3 $east_x]
  set bank_y [dict create 0 $bottom 1 $bottom 2 $top 3 $top]
  set bank_orient [dict create 0 R180 1 MX 2 MY 3 R0]

  # queue pair in the west region, under the ingress band along the north edge
  set ingress_height [expr {round($::env(INGRESS_BAND) / [to_um $row_height]) * $row_height}]
  set queue_bottom [expr {[$core yMin] + int(([$core yMax] - [$core yMin] - $ingress_height - [$queue_master getHeight]) / $row_height) * $row_height}]
  set queue_bottom [on_track $queue_bottom $queue_master down]
  set row_halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
  set region_end [expr {$west_x - $row_halo_x}]
  set pair_width [expr {2 * $queue_width + $queue_channel}]
  set pair_x [snap [expr {[$core xMin] + ($region_end - [$core xMin] - $pair_width) / 2}] $site_width]

  # The rows beside the queues end at their halos, and the M1 rail between a
  # row's end and the last strap of its net feeds the cells there alone. The
  # queue control's clock buffers sit at the channel's row ends, so the pair
  # is moved by up to half a strap pitch to where the longest such tail of
  # the four row ends beside it is shortest.
  lassign $::env(PDN_STRAPS) strap_width strap_spacing strap_pitch strap_offset
  set pitch [expr {round($strap_pitch * $dbu)}]
  set straps [list [expr {[$core xMin] + round($strap_offset * $dbu)}] \
    [expr {[$core xMin] + round(($strap_offset + $strap_width + $strap_spacing) * $dbu)}]]
  set best_tail inf
  set best_shift 0
  set reach [expr {$pitch / 2 / $site_width}]
  for {set step -$reach} {$step <= $reach} {incr step} {
    set x [expr {$pair_x + $step * $site_width}]
    set tail 0
    foreach {end side} [list [expr {$x - $row_halo_x}] left [expr {$x + $queue_width + $row_halo_x}] right \
        [expr {$x + $queue_width + $queue_channel - $row_halo_x}] left \
        [expr {$x + 2 * $queue_width + $queue_channel + $row_halo_x}] right] {
      foreach strap $straps {
        set distance [expr {$side eq "right" ? ($strap - $end) % $pitch : ($end - $strap) % $pitch}]
        set tail [expr {max($tail, $distance)}]
      }
    }
    if {$tail < $best_tail || ($tail == $best_tail && abs($step) < abs($best_shift))} {
      set best_tail $tail
      set best_shift $step
    }
  }
  set pair_x [expr {$pair_x + $best_shift * $site_width}]
  puts [format "macros: queue pair moved %.3f um, longest rail tail beside it %.2f um" \
    [to_um [expr {$best_shift * $site_width}]] [to_um $best_tail]]
  set queue_x [dict create 0 $pair_x 1 [expr {$pair_x + $queue_width + $queue_channel}]]
  set queue_orient [dict create 0 MY 1 R0]
} else {
  utl::error FLW 725 "unknown macro plan $::env(MACRO_PLAN)"
}

foreach {index inst} $banks {
  place_macro -macro_name [$inst getName] -location [list [to_um [dict get $bank_x $index]] [to_um [dict get $bank_y $index]]] \
    -orientation [dict get $bank_orient $index] -exact
}
foreach {index inst} $queues {
  place_macro -macro_name [$inst getName] -location [list [to_um [dict get $queue_x $index]] [to_um $queue_bottom]] \
    -orientation [dict get $queue_orient $index] -exact
}

# halos
# The pin edge keeps half a micron free for each pin per micron of edge, so
# that the escapes can leave M4 before the first cell. The rows are cut by the
# row halo, which must cover that width.
set row_halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
foreach inst [concat [dict values $banks] [dict values $queues]] {
  $inst setPlacementStatus FIRM
  set master [$inst getMaster]
  set pins_per_um [expr {[dict get [pin_edge $master] west] / [to_um [$master getHeight]]}]
  set halo_pin [snap [expr {0.5 * $pins_per_um * $dbu}] $site_width]
  if {$halo_pin > $row_halo} {
    utl::error FLW 724 "[$master getName] needs [to_um $halo_pin] um beside its pins, more than the row halo"
  }
  set box [$inst getBBox]
  puts [format "macros: %s %s at (%.2f, %.2f), %.2f um needed and %.2f um kept beside the pins" \
    [$inst getName] [$inst getOrient] [to_um [$box xMin]] [to_um [$box yMin]] [to_um $halo_pin] [to_um $row_halo]]
}

# strips between the banks and the die edge
# The 1.1 um between the die edge and each bank holds 22 tracks on M2 and M4,
# and the router takes them for the lowest bits of the buses that cross a bank
# (on the L, the read data of bank 3 and the write data that the stream-out
# side computes for it), which overflowed the strip under bank 2. The strips
# are blocked on the layers that the banks themselves block, so that those
# buses cross on M5 to M7 above the bank, where over a thousand tracks are
# free. A bank pin can start at the bank's edge, so each strip stops 0.2 um
# short of the pin edge, which keeps the pin's metal spacing.
set die [$block getDieArea]
set pin_gap [expr {round(0.2 * $dbu)}]
foreach inst [dict values $banks] {
  set box [$inst getBBox]
  set pin_west [expr {[$inst getOrient] in {R0 MX}}]
  set x_min [expr {[$box xMin] + ($pin_west ? $pin_gap : 0)}]
  set x_max [expr {[$box xMax] - ($pin_west ? 0 : $pin_gap)}]
  if {[$box yMin] - [$die yMin] < [$die yMax] - [$box yMax]} {
    set strip [list [$die yMin] [$box yMin]]
  } else {
    set strip [list [$box yMax] [$die yMax]]
  }
  foreach layer_name {M2 M3 M4} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] \
      $x_min [lindex $strip 0] $x_max [lindex $strip 1]
  }
  puts [format "macros: strip beside %s blocked on M2 to M4, %.2f um high" [$inst getName] \
    [to_um [expr {[lindex $strip 1] - [lindex $strip 0]}]]]
}

# stream-out between the pairs or the tiers
if {$::env(MACRO_PLAN) eq "pairs"} {
  set stream_start [[[dict get $banks 1] getBBox] xMax]
  set stream_end [[[dict get $banks 2] getBBox] xMin]
} elseif {$::env(MACRO_PLAN) eq "halves"} {
  set stream_start [[[dict get $banks 1hi] getBBox] xMax]
  set stream_end [[[dict get $banks 2lo] getBBox] xMin]
} else {
  set stream_start [[[dict get $banks 0] getBBox] yMax]
  set stream_end [[[dict get $banks 2] getBBox] yMin]
}
puts [format "macros: stream-out %.2f um wide, bank channels %.2f um, queue channel %.2f um" \
  [to_um [expr {$stream_end - $stream_start}]] [to_um $bank_channel] [to_um $queue_channel]]


# each bank's update logic between its halves during global placement
# Left free, the placer spreads a bank's update logic over both sides of the
# inner banks, and the nets between its parts cross the inner halves on M6,
# the one horizontal layer over a macro. A bank's update registers and every
# cell whose outputs reach only them are held to the bank's pair and a strip
# above it, and the regions are taken off after global placement
# (flow/fences.tcl), so that legalization and later buffers use every row.
# The stream-out's registers and their input cones can be held in the same way
# to the stream-out band above a floor (STREAM_REGION_FLOOR), so that the outer
# banks' read data, at the top of their pin edge, meets them without dropping
# into the band that the inner banks' own read data crosses.
# On the pairs, UPDATE_REGION_UNITS names the units that are held, each to its
# own pair's span.
if {$::env(MACRO_PLAN) in {halves pairs} && [info exists ::env(UPDATE_REGION_REACH)]} {
  set owner [dict create]
  set streamed [info exists ::env(STREAM_REGION_FLOOR)]
  foreach inst [$block getInsts] {
    if {[regexp {^u_grid\.g_update\\?\[(\d)\\?\]\.} [$inst getName] -> unit]} {
      dict set owner [$inst getName] $unit
    } elseif {$streamed && [string match u_grid.u_stream.* [$inst getName]] && [[$inst getMaster] isSequential]} {
      dict set owner [$inst getName] stream
    }
  }

  # cells in the input cones of each unit's registers, stopping at registers
  set frontier [dict keys $owner]
  set registers [llength $frontier]
  while {[llength $frontier] > 0} {
    set next {}
    foreach name $frontier {
      set unit [dict get $owner $name]
      foreach iterm [[$block findInst $name] getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach driver [[$iterm getNet] getITerms] {
          if {![$driver isOutputSignal]} {
            continue
          }
          set source [$driver getInst]
          set master [$source getMaster]
          if {[$master isSequential] || [$master getType] ne "CORE"} {
            continue
          }
          set source_name [$source getName]
          if {![dict exists $owner $source_name]} {
            dict set owner $source_name $unit
            lappend next $source_name
          } elseif {[dict get $owner $source_name] ne $unit && [dict get $owner $source_name] ne "shared"} {
            dict set owner $source_name shared
          }
        }
      }
    }
    set frontier $next
  }

  set reach [expr {round($::env(UPDATE_REGION_REACH) * $dbu)}]
  set bank_top 0
  foreach inst [dict values $banks] {
    set bank_top [expr {max($bank_top, [[$inst getBBox] yMax])}]
  }
  set boxes {}
  set held_units [expr {[info exists ::env(UPDATE_REGION_UNITS)] ? $::env(UPDATE_REGION_UNITS) : {0 1 2 3}}]
  foreach index $held_units {
    if {$::env(MACRO_PLAN) eq "pairs"} {
      # one region a pair, which both of its units share
      set pair [expr {$index < 2 ? "pair_a" : "pair_b"}]
      set banks_of_pair [expr {$index < 2 ? {0 1} : {2 3}}]
      set west [[[dict get $banks [lindex $banks_of_pair 0]] getBBox] xMin]
      set east [[[dict get $banks [lindex $banks_of_pair 1]] getBBox] xMax]
      dict set boxes $pair [list $west [$core yMin] $east [expr {$bank_top + $reach}]]
      dict for {name owned} $owner {
        if {$owned eq $index} {
          dict set owner $name $pair
        }
      }
      continue
    }
    set west [[[dict get $banks ${index}lo] getBBox] xMin]
    set east [[[dict get $banks ${index}hi] getBBox] xMax]
    if {[info exists ::env(STREAM_FACING_HALVES)]} {
      set facing [expr {round($::env(STREAM_FACING_REACH) * $dbu)}]
      if {"${index}hi" in $::env(STREAM_FACING_HALVES)} {
        set east [expr {$east + $facing}]
      }
      if {"${index}lo" in $::env(STREAM_FACING_HALVES)} {
        set west [expr {$west - $facing}]
      }
    }
    dict set boxes $index [list $west [$core yMin] $east [expr {$bank_top + $reach}]]
  }
  if {$streamed} {
    dict set boxes stream [list [[[dict get $banks 1hi] getBBox] xMax] \
      [expr {[$core yMin] + round($::env(STREAM_REGION_FLOOR) * $dbu)}] \
      [[[dict get $banks 2lo] getBBox] xMin] [expr {$bank_top + $reach}]]
  }
  dict for {unit box} $boxes {
    set region [odb::dbRegion_create $block region_$unit]
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region region_$unit]
    set members 0
    dict for {name owned} $owner {
      if {$owned eq $unit} {
        $group addInst [$block findInst $name]
        incr members
      }
    }
    puts [format "macros: %d cells of unit %s held to x %.2f to %.2f um, y %.2f to %.2f um" $members $unit \
      {*}[lmap value [list [lindex $box 0] [lindex $box 2] [lindex $box 1] [lindex $box 3]] {to_um $value}]]
  }
  puts [format "macros: %d registers, %d cells shared between units left free" $registers \
    [llength [lsearch -all -exact [dict values $owner] shared]]]
}

# lower density over a crowded spot during global placement
# PLACE_RELIEF gives boxes (x and y from and to, um) and the most that cells
# may fill of each, in percent. The blockages are taken off after global
# placement (flow/fences.tcl).
if {[info exists ::env(PLACE_RELIEF)]} {
  foreach {x1 y1 x2 y2 most} $::env(PLACE_RELIEF) {
    set relief [odb::dbBlockage_create $block {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]]
    $relief setMaxDensity $most
    puts [format "macros: cells fill at most %s%% of x %.2f to %.2f um, y %.2f to %.2f um in global placement" $most $x1 $x2 $y1 $y2]
  }
}

