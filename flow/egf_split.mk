# release 4.0's L for the front and rear SoCs of the next platform: release 2.0's
# slot, pins and M9 straps, with each grid bank in two 256x128 macros
export SYNTH_NETLIST_FILES := $(project_dir)/build/synth_split_base/egf.v

# outline: release 2.0's
export DIE_AREA = 0 0 256.392 0 256.392 128.52 192.294 128.52 192.294 192.78 0 192.78
export CORE_AREA = 1.08 1.08 255.312 1.08 255.312 127.44 191.214 127.44 191.214 191.7 1.08 191.7

# bank halves in facing pairs along the south edge, the outer pairs mirrored top
# to bottom, the stream-out between the inner pairs at release 2.0's width under
# the grid pins, and the queue pair at the notch's inner corner
export MACRO_PLAN = halves
export STREAM_BAND = 46.93
export MIRRORED_BANKS = 0 3

# Every macro here has the 256x128's 3.17 pins a micron, which need 1.62 um free
# beside the pin edge (flow/macros.tcl), half of what the 256x256 needs, so the
# rows come that much closer and the four channels keep release 2.0's row width.
export MACRO_ROWS_HALO_X = 1.62

# each bank's update logic held to its pair during global placement
# (flow/macros.tcl), and set free after it (flow/fences.tcl); the rows above
# the pairs stay free for the compensation chain and the lanes
export UPDATE_REGION_REACH = 0
export POST_GLOBAL_PLACE_TCL = $(flow_dir)/fences.tcl

# The two strap columns of each inner half nearest the stream-out keep no
# stacks to the macro's M4 supply pins (flow/stack_cut.tcl), so that M6 keeps
# all its tracks over the halves' edges, where the outer banks' read data and
# the lane outputs cross to the stream-out.
export SRAM_STACK_CUTS = u_grid.u_bank1.u_ram_hi right 2 u_grid.u_bank2.u_ram_lo left 2
export POST_PDN_TCL = $(flow_dir)/stack_cut.tcl
# With those columns free the next ones inward ran one track over (run
# split41-4, x = 92.88 and 95.58 um), so over the lower 40 um of the four inner
# halves, where the read data crosses to the stream-out, each column keeps the
# stacks of every other supply pin, the columns of a net taking turns.
export SRAM_STACK_THIN = u_grid.u_bank1.u_ram_lo 0 40 u_grid.u_bank1.u_ram_hi 0 40 \
  u_grid.u_bank2.u_ram_lo 0 40 u_grid.u_bank2.u_ram_hi 0 40

# SRAM clock chains (flow/sram_clock.tcl): up to six stages of 50 um, laid
# along the rows above the banks and then down the pair's channel, from a
# tree net early enough that every SRAM leads the registers that write it;
# the write paths keep 50 ps at placement, since on release 4.0's layout every
# write and chip-enable path gained over 200 ps from there to the routed
# layout
export SRAM_CLOCK_REACH = 6 50 8
export SRAM_CLOCK_PATH = ell
export SRAM_CLOCK_WRITE_FLOOR = 50
# The chip enable's path starts at the rst register, whose fan-out the repair
# after the tree rebuilds: it keeps a floor of its own, -40 ps at the tree on
# placement estimates, since every chip enable gained 90 ps or more from there
# to the routed layout (run split41-3: bank 1's lower half +82.3 to
# +172.7 ps, bank 0's +49.6 to +217.9 ps).
export SRAM_CLOCK_ENABLE_FLOOR = -40
# Chains of three stages and more are of the tree's largest buffer, since
# their delay is mostly the drivers' (the root buffer's larger input made
# bank 3's chains slower, run split41-3). The queues and each bank's
# lower half are clocked first, and a bank's upper half may tap its lower
# half's chain.
export SRAM_CLOCK_MIN_BUFFER = 3 BUFx12f_ASAP7_75t_L
export SRAM_CLOCK_SHARE = 1
export SRAM_CLOCK_ORDER = descending

# Bank 3's halves, under the notch, stand over 200 um from the trunk, and their
# chains led their writing registers by 18 and 23 ps at FF at best (run
# split41-4), where the plan's figure is 35. Those registers, whose outputs
# keep over 600 ps of setup at SS and whose data inputs over 20 ps of hold at
# FF, get their clock through one buffer for each of their leaves
# (flow/write_delay.tcl, Clock scheduling).
export SRAM_WRITE_DELAY = u_grid.u_bank3.u_ram_hi u_grid.u_bank3.u_ram_lo
# Through one BUFx2 their SRAMs led them by 31 ps at least on the routed
# layout (run split41-6), so the clock passes two in series: the writing
# registers' data inputs keep over 20 ps of hold at FF, and the hold repair
# mends those that the second buffer takes under the margin.
export SRAM_WRITE_DELAY_CELL = BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L
# where no chain meets the hold goal, the earliest of those within 2 ps of the least miss
export SRAM_CLOCK_EARLY_TIES = 2

# Hold repair before routing mends only the ends that miss the flow's margin
# (flow/repair_options.tcl): on release 4.1's first layouts the global route's
# repair put 1,561 hold buffers on ends of which 3 missed. The ECO stage
# mends what routing leaves under its margin on the extracted layout.
export HOLD_MISSED_ONLY = 1

# Hold repair may use the platform's hold buffers, which its bar on *xp*
# cells keeps out: HB4xp67 gives 30 ps at FF, where a BUFx2 gives 13.
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# The scan inputs keep 12 ps of hold on the ECO's extraction, since sign-off
# read scan_in[3] into a writing register of bank 3 at +5.25 ps where the flow
# read it over +10 (run split41-6).
export ECO_SCAN_HOLD_MARGIN = 12
# and the data inputs 15 ps, since sign-off read a path from clk_cfg into clk
# 6.3 ps short of the flow's extraction (run split41-7: +3.7 ps at FF where
# the ECO had left 10)
export ECO_HOLD_MARGIN = 15

# large clock buffers apart on the supply stacks after the tree (flow/clock_supply.tcl),
# since ten SRAM clocks and the narrow channels put two on one stack
export CLOCK_SUPPLY_SPREAD = 1
# and those at the ends of rows that one strap of a net feeds (flow/clock_supply.tcl)
export CLOCK_SUPPLY_ROW_ENDS = 1

# pins: release 2.0's, from its abstract
export PIN_ABSTRACT = $(project_dir)/views/egf.lef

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
export CHECK_UTILIZATION = 53.6
