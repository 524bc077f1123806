set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# every rising-edge flop becomes the scan flop of the same drive and threshold
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    if {[regexp {^DFF} $name]} {
      lappend kept "[$inst getName] ($name)"
    }
    continue
  }
  set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL" || $scan_master eq ""} {
    utl::error FLW 711 "no scan flop for $name"
  }
  set inst_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  if {$dont_touch} {
    $scan_inst setDoNotTouch 1
  }
  incr swapped
}
puts "scan swap: $swapped flops replaced by scan flops"
if {[llength $kept] > 0} {
  utl::error FLW 712 "flops without a scan twin: [lrange $kept 0 9]"
}

# clock gates in LVT
# The RTL instantiates the kit's RVT gate, the one flavour that the kit models
# for simulation, while the logic is LVT throughout. The LVT twin has the same
# footprint and function and needs its enable 15 to 20 ps later at the slow
# corner, which the gates behind grid_tready and the compensation chain use.
set gates 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {^(ICGx[0-9]+)_ASAP7_75t_R$} $name {\1_ASAP7_75t_L} twin]} {
    $inst swapMaster [$db findMaster $twin]
    incr gates
  }
}
puts "scan swap: $gates clock gates taken to LVT"
