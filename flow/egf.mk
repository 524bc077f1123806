# release 2.0's L of the front and rear zonal SoCs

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

# capacity that global routing keeps back on each layer (flow/global_route.tcl)
export ROUTING_ADJUSTMENTS = M2 0.4 M3 0.25 M4 0.2 M5 0.25 M6 0.1 M7 0.25

# floorplan check: utilization over the core with the spares
export CHECK_UTILIZATION = 53.0
