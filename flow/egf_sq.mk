# release 3.0's square of the central zonal SoC, with the radar-link MAC to the
# north and the NoC to the east

# outline: the slot's 199.962 by 199.8 um, with the L's 1.08 um margins
export DIE_AREA = 0 0 199.962 199.8
export CORE_AREA = 1.08 1.08 198.882 198.72

# bank pairs in two tiers east of centre with the stream-out band between them,
# a column for the grid stream along the east edge, and the queue pair under
# an ingress band along the north edge of the west region
export MACRO_PLAN = tiers
export STREAM_COLUMN = 12.96
export BANK_CHANNEL_MARGIN = 5.4
export INGRESS_BAND = 12.96

# pins: edge and span in um
export PIN_DETECTIONS = top 4 78
export PIN_GRID = right 70 130
export PIN_WEST = left 20 180

# placement
export PLACE_DENSITY = 0.70

# spare groups
export SPARE_PITCH = 28
export SPARE_REACH = 20
export SPARE_CLOCK_REACH = 25
export SPARE_GROUP = SDFHx1:3 INVx1:3 BUFx2:2 NAND2x1:2 NOR2x1:2 AND2x2:2 OR2x2:2 AND4x1:1 AO21x1:2 \
  AO22x1:1 AOI22x1:1 XOR2x2:1 AO32x1:1 TIELOx1:1 TIEHIx1:1

# capacity that global routing keeps back on each layer (flow/global_route.tcl)
export ROUTING_ADJUSTMENTS = M2 0.4 M3 0.25 M4 0.2 M5 0.25 M6 0.25 M7 0.25

# floorplan check: utilization over the core with the spares
export CHECK_UTILIZATION = 60.7
