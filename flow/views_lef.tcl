read_db $::env(VIEWS_DATABASE)
set block [ord::get_db_block]
set prefix $::env(VIEWS_PREFIX)

# netlists
write_verilog $::env(VIEWS_DIR)/$prefix.v
write_verilog -include_pwr_gnd $::env(VIEWS_DIR)/${prefix}_pg.v

# M8 straps as supply pins
# Only the M9 straps are pins of the grid. The M8 straps over the SRAMs get
# pin shapes of their own, in this session only, so that the abstract shows
# every strap that the SoC grid can meet. The short M8 pads of the via stacks
# from the SRAM pins stay out.
set m8 [[ord::get_db_tech] findLayer M8]
set strap_length [expr {[$block getDbUnitsPerMicron] * 1}]
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  set count 0
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $m8 || max([$wire getDX], [$wire getDY]) < $strap_length} {
        continue
      }
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $m8 [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
      $pin setPlacementStatus FIRM
      incr count
    }
  }
  puts "views: $count M8 straps of $name"
}

write_abstract_lef -bloat_occupied_layers $::env(VIEWS_WORK)/${prefix}_abstract.lef

# outline of the die, an L or a rectangle, for the obstructions and the overlap shape
set output [open $::env(VIEWS_WORK)/${prefix}_outline.txt w]
set unit [$block getDbUnitsPerMicron]
foreach point [[$block getDieAreaPolygon] getPoints] {
  puts $output [format "%.4f %.4f" [expr {double([lindex $point 0]) / $unit}] [expr {double([lindex $point 1]) / $unit}]]
}
close $output
