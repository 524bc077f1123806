flow_dir := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
project_dir := $(abspath $(flow_dir)/..)

export PLATFORM = asap7
export DESIGN_NAME = egf
export DESIGN_NICKNAME = egf

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(project_dir)/build/synth_base/egf.v
export FUNC_SDC_FILE = $(project_dir)/constraints/egf_1200_func.sdc
export SHIFT_SDC_FILE = $(project_dir)/constraints/egf_1200_shift.sdc
export SDC_FILE ?= $(FUNC_SDC_FILE)

# libraries
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC
export CORNERS = slow fast
macro_dir = $(PLATFORM_DIR)
export ADDITIONAL_LEFS = $(macro_dir)/lef/fakeram_256x128.lef $(macro_dir)/lef/fakeram7_256x256.lef
export ADDITIONAL_LIBS = $(macro_dir)/lib/NLDM/fakeram_256x128.lib $(macro_dir)/lib/NLDM/fakeram7_256x256.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# cell bars
# The platform assigns its own list after this file, which override keeps out.
# The RVT library is read for the clock gate cell alone. SLVT cells are barred
# from every step, so that the share of 28% is spent only by the bounded swap
# after the clock tree, on the paths that still miss.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDFL* ICG* *_ASAP7_75t_R *_ASAP7_75t_SL

# floorplan
export PRE_FLOORPLAN_TCL = $(flow_dir)/dont_use.tcl
export POST_FLOORPLAN_TCL = $(flow_dir)/floorplan.tcl
export PRE_IO_PLACEMENT_TCL = $(flow_dir)/pins.tcl
export PRE_MACRO_PLACE_TCL = $(flow_dir)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(flow_dir)/macros.tcl
export MACRO_ROWS_HALO_X = 3.24
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(flow_dir)/pdn.tcl
# M9 straps of the core grid: width, spacing to the other net's strap, pitch and offset from the core (um)
export PDN_STRAPS = 0.96 1.74 5.4 2.7

# outline, macro plan, pins, placement, spares and routing of the layout
LAYOUT ?= egf
include $(flow_dir)/$(LAYOUT).mk

# routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(flow_dir)/scan_stitch.tcl
export POST_RESIZE_TCL = $(flow_dir)/post_resize.tcl

# spare cells, placed once the chains are stitched and legalized with the rest
export PRE_DETAIL_PLACE_TCL = $(flow_dir)/spares.tcl

# clock tree and repair
# The tree is built of the larger buffers, with its skew bounded to 30 ps so
# that the registers on port paths stay near the mean arrival that the port
# budgets count from. A leaf spans 25 um at most, since a leaf that took in two
# stray registers 45 um from the rest set the worst clock-pin slew.
export PRE_CTS_TCL = $(flow_dir)/pre_cts.tcl
export CTS_ARGS = -buf_list {BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L -max_skew 30 -sink_clustering_max_diameter 25
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(flow_dir)/post_cts.tcl
export HOLD_SLACK_MARGIN = 5
export SETUP_SLACK_MARGIN = 0.0
export SKIP_REPORT_METRICS = 1

# routing
export PRE_GLOBAL_ROUTE_TCL = $(flow_dir)/global_route.tcl
# The last few tracks of overflow, in the strip under the banks, still fall
# after the stock 30 rounds.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 5 -verbose
export PRE_DETAIL_ROUTE_TCL = $(flow_dir)/pre_route.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(flow_dir)/final_report.tcl
export POST_FINAL_REPORT_TCL = $(flow_dir)/routed_report.tcl
