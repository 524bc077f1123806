# release 2.1's L of the front and rear zonal SoCs (release 2.0's netlist, outline, pins and straps)

# outline: a 256.392 by 192.78 um die without its northeast 64.098 by 64.26 um corner
export DIE_AREA = 0 0 256.392 0 256.392 128.52 192.294 128.52 192.294 192.78 0 192.78
export CORE_AREA = 1.08 1.08 255.312 1.08 255.312 127.44 191.214 127.44 191.214 191.7 1.08 191.7

# bank pairs along the south edge, stream-out between them, queue pair at the notch's inner corner
export MACRO_PLAN = pairs

# placement
export PLACE_DENSITY = 0.62

# spare groups
export SPARE_PITCH = 28
export SPARE_REACH = 20
export SPARE_CLOCK_REACH = 25
export SPARE_GROUP = SDFHx1:3 INVx1:3 BUFx2:2 NAND2x1:2 NOR2x1:2 AND2x2:2 OR2x2:2 AND4x1:1 AO21x1:2 \
  AO22x1:1 AOI22x1:1 XOR2x2:1 AO32x1:1 TIELOx1:1 TIEHIx1:1

# supply stacks over the inner banks, thinned before global routing (flow/stack_cut.tcl from
# flow/global_route.tcl) so that placement and the tree stay as they were
# Each stack from a bank's M4 supply pin to an M9 strap leaves an M6 pad every 0.768 um along the
# column, which takes tracks off every gcell edge beside it, and the read and write data of the far
# bank cross the inner banks on M6. Over bank 2 each column keeps the stacks of one pin in three, the
# columns of a net taking turns, and loses its stacks at both ends (on the east, the last column holds
# only the M8 straps' vias, so the second is cut); over bank 1 the lower 40 um are thinned alike. The
# banks' own supply nodes set the drop limit on how far this can go (one pin in four read 1.76%).
export SRAM_STACK_BEFORE_ROUTE = 1
export SRAM_STACK_CUTS = u_grid.u_bank2.u_ram left 1 u_grid.u_bank2.u_ram right 2
export SRAM_STACK_THIN_STEP = 3
export SRAM_STACK_THIN = u_grid.u_bank1.u_ram 0 40 u_grid.u_bank2.u_ram 0 84

# capacity that global routing keeps back on each layer (flow/global_route.tcl)
export ROUTING_ADJUSTMENTS = M2 0.4 M3 0.25 M4 0.2 M5 0.25 M6 0.1 M7 0.25

# floorplan check: utilization over the core with the spares
export CHECK_UTILIZATION = 53.0
