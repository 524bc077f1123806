set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

# a kept buffer at every port
# Setup repair removes the buffers that placement puts on the ports where a
# path gains by it, and sign-off wants a buffer between each port and the
# logic. Each signal port gets one where it has none, on a net of its own, and
# every port buffer is kept from then on. The clock ports are left to the
# tree, and unread inputs and tied outputs, which never switch, go without.
proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc never_switches {bterm} {
  set iterms [[$bterm getNet] getITerms]
  if {[$bterm getIoType] eq "INPUT"} {
    return [expr {[llength $iterms] == 0}]
  }
  foreach iterm $iterms {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set added 0
set kept 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL" || $name in {clk clk_cfg} || [never_switches $bterm]} {
    continue
  }
  set net [$bterm getNet]
  set iterms [$net getITerms]
  set buffer ""
  if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 1 && [is_buffer [[lindex $iterms 0] getInst]]} {
    set buffer [[lindex $iterms 0] getInst]
  }
  # The port keeps its net, which the netlist names after the port, and the
  # cells move to the new one behind the buffer.
  if {$buffer eq ""} {
    set buffer [odb::dbInst_create $block $buffer_master "port_buffer_$added"]
    set inner_net [odb::dbNet_create $block "port_net_$added"]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner_net
    }
    if {[$bterm getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner_net
    } else {
      [$buffer findITerm A] connect $inner_net
      [$buffer findITerm Y] connect $net
    }
    lassign [$bterm getFirstPinLocation] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added
  }
  $buffer setDoNotTouch 1
  incr kept
}
puts "port buffers: $kept kept, $added of them added"

# scan_en tree
# The functional constraints hold scan_en at 0, so the timer gives its tree no
# slew and the repairs leave it alone, while sign-off holds every pin of it to
# the slew limit in both modes. It is repaired here with the constant lifted,
# and a fifth of the limit in hand for the routing.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
