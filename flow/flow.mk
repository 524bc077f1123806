layout_dir := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# The layout is release 2.0's L (egf) unless another is named, such as the square (egf_sq). Each has its own
# settings in flow/LAYOUT.mk and its own work folder.
LAYOUT ?= egf
export LAYOUT
layout_tag := $(patsubst egf%,%,$(LAYOUT))
layout_work ?= $(abspath $(layout_dir)/../build/flow$(layout_tag))
layout_results = $(layout_work)/results/asap7/egf/base
layout_reports = $(layout_work)/reports/asap7/egf/base
layout_lefs = $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7*.lef) \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef

ifndef ORFS_MAKE
$(error ORFS_MAKE is not set: the tool settings must be included before flow/flow.mk)
endif

.PHONY: layout-netlist layout-floorplan layout-global-place layout-place layout-cts layout-route layout-global-route \
	layout-finish layout-eco layout-spares-bad layout-spares-final layout-def layout-check layout-check-spares-bad layout-check-bad layout-picture layout-picture-routed layout-spares-picture \
	layout-cell-kinds layout-congestion-picture layout-lower-band layout-enable-slack layout-hold-causes layout-sram-lead

# each stage starts from the database that the stage before saved
layout-netlist:
	$(ORFS_MAKE) do-yosys do-1_synth

layout-floorplan:
	$(ORFS_MAKE) do-floorplan

layout-global-place:
	$(ORFS_MAKE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(ORFS_MAKE) run RUN_SCRIPT=$(layout_dir)/write_placed_def.tcl RUN_LOG_NAME_STEM=3_3_write_def \
		DEF_FILE=$(layout_results)/3_3_place_gp.def

layout-place:
	$(ORFS_MAKE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(ORFS_MAKE) run RUN_SCRIPT=$(layout_dir)/report_place.tcl RUN_LOG_NAME_STEM=3_report_place
	$(ORFS_MAKE) run RUN_SCRIPT=$(layout_dir)/spares_report.tcl RUN_LOG_NAME_STEM=3_spares \
		SPARES_ODB=3_place.odb SPARES_SDC=3_place.sdc SPARES_REPORT=3_spares.txt

layout-cts:
	$(ORFS_MAKE) do-cts

layout-route:
	$(ORFS_MAKE) do-route

# global route alone, to judge congestion and timing before detailed routing
layout-global-route:
	$(ORFS_MAKE) do-5_1_grt

layout-finish:
	$(ORFS_MAKE) do-finish
	$(ORFS_MAKE) do-gds

# the merger change and the timing ECO on the routed database, as a flow variant of its own
eco_results = $(layout_work)/results/asap7/egf/eco

layout-eco:
	mkdir -p $(eco_results)
	cp $(layout_results)/5_route.odb $(layout_results)/5_route.sdc $(eco_results)/
	LATE_HEADS_NETLIST=$(LATE_HEADS_NETLIST) $(ORFS_MAKE) FLOW_VARIANT=eco run RUN_SCRIPT=$(layout_dir)/eco.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco
	$(ORFS_MAKE) FLOW_VARIANT=eco do-6_report do-gds

# The spare check must fail on the database before the spares are inserted.
layout-spares-bad:
	@if $(ORFS_MAKE) run RUN_SCRIPT=$(layout_dir)/spares_report.tcl RUN_LOG_NAME_STEM=3_spares_bad \
		SPARES_ODB=3_4_place_resized.odb SPARES_SDC=2_floorplan.sdc SPARES_REPORT=3_spares_bad.txt > /dev/null 2>&1; then \
	  echo "spare check passed on a layout without spares"; exit 1; fi
	@grep -h 'FAIL the layout holds no spare cells' $(layout_work)/logs/asap7/egf/base/3_spares_bad.log \
	  || { echo "spare check failed for another cause"; exit 1; }

# spare cells of the final layout against their plan
layout-spares-final:
	$(ORFS_MAKE) FLOW_VARIANT=eco run RUN_SCRIPT=$(layout_dir)/spares_report.tcl RUN_LOG_NAME_STEM=6_spares \
		SPARES_ODB=6_final.odb SPARES_SDC=6_1_fill.sdc SPARES_REPORT=6_spares.txt

# checks and picture of the placed design
LAYOUT_DEF ?= $(layout_results)/3_place.def
layout_check = python3 $(layout_dir)/check_floorplan.py --def $(2) \
	--config $(layout_dir)/config.mk --config $(layout_dir)/$(1).mk $(addprefix --lef ,$(layout_lefs))

layout-check:
	$(call layout_check,$(LAYOUT),$(LAYOUT_DEF))

# The check must fail on a copy of the layout with one spare cell resized.
layout-check-spares-bad:
	@mkdir -p $(layout_work)/check_bad
	sed -e 's/^\( *- spare_g00_nand2_0 \)NAND2x1_ASAP7_75t_L/\1NAND2x2_ASAP7_75t_L/' $(LAYOUT_DEF) > $(layout_work)/check_bad/resized.def
	@if $(call layout_check,$(LAYOUT),$(layout_work)/check_bad/resized.def) > $(layout_work)/check_bad/resized.log; then \
	  echo "floorplan check passed with a resized spare"; exit 1; fi
	@grep '^FAIL  every spare group' $(layout_work)/check_bad/resized.log || { echo "floorplan check failed for another cause"; exit 1; }

# The check must fail on the square's placed layout held to the L's settings, on its outline and its utilization.
OUTLINE_BAD_DEF ?= $(abspath $(layout_dir)/../build/flow_sq)/results/asap7/egf/base/3_place.def

layout-check-bad:
	@mkdir -p $(layout_work)/check_bad
	@test -f $(OUTLINE_BAD_DEF) || { echo "no placed DEF of the square at $(OUTLINE_BAD_DEF)"; exit 1; }
	@if $(call layout_check,egf,$(OUTLINE_BAD_DEF)) > $(layout_work)/check_bad/outline.log; then \
	  echo "floorplan check passed on the square with the settings of the L"; exit 1; fi
	@grep '^FAIL  die is an L of six corners' $(layout_work)/check_bad/outline.log \
	  && grep '^FAIL  utilization over the core' $(layout_work)/check_bad/outline.log \
	  || { echo "floorplan check failed for another cause"; exit 1; }

# The README's copy is cut to 32 colors, which keeps it near 130 KB.
layout-picture:
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LAYOUT_DEF) PICTURE_PNG=$(layout_reports)/egf_placed.png \
		PICTURE_LEFS="$(layout_lefs)" PICTURE_HIDDEN="M1 M2 M3 M4 M5 M6 M7" \
		openroad -exit -no_splash $(layout_dir)/picture.tcl
	convert $(layout_reports)/egf_placed.png -colors 32 PNG8:$(layout_dir)/../runs/$(LAYOUT)_placed.png

# spare groups on the placed layout, over the cells alone
layout-spares-picture:
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LAYOUT_DEF) PICTURE_PNG=$(layout_reports)/egf_spares_cells.png \
		PICTURE_LEFS="$(layout_lefs)" PICTURE_HIDDEN="M1 M2 M3 M4 M5 M6 M7 M8 M9" PICTURE_DIE=1 \
		openroad -exit -no_splash $(layout_dir)/picture.tcl
	python3 $(layout_dir)/spares_picture.py --def $(LAYOUT_DEF) $(addprefix --lef ,$(layout_lefs)) \
		--picture $(layout_reports)/egf_spares_cells.png --config $(layout_dir)/$(LAYOUT).mk --out $(layout_dir)/../runs/$(LAYOUT)_spares.png

# the final layout with its signal layers, under the rails
layout-picture-routed:
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(eco_results)/6_final.def PICTURE_PNG=$(layout_reports)/egf_routed.png \
		PICTURE_LEFS="$(layout_lefs)" PICTURE_HIDDEN="M1" \
		openroad -exit -no_splash $(layout_dir)/picture.tcl
	convert $(layout_reports)/egf_routed.png -colors 32 PNG8:$(layout_dir)/../runs/$(LAYOUT)_routed.png

# cells that the layout added, by kind, on the final database
layout-cell-kinds:
	KINDS_ODB=$(eco_results)/6_1_fill.odb $(OPENROAD_EXE) -exit -no_splash $(layout_dir)/cell_kinds.tcl \
		| grep '^cell kinds:' | tee $(layout_reports)/cell_kinds.txt

# demand from the route guides: on the L, on M6 over the lower band, red at the 8 tracks that a gcell keeps
# there away from a supply stack column; on the
# square, on the vertical layers over the whole die, red at the 27 tracks that a gcell keeps on them; on the
# split-bank L, on M6 over the lower band, red at 7 nets, one over the 6 that a gcell keeps there beside a
# supply stack column
congestion_args_egf := --layers M6 --area 0 0 256.392 96 --scale 3 --full 8 \
	--title "nets per gcell on M6 over the lower band at global route, red at 8" --out $(layout_dir)/../runs/egf_congestion.png
congestion_args_egf_split := --layers M6 --area 0 0 256.392 96 --scale 3 --full 7 \
	--title "nets per gcell on M6 over the lower band at global route, red at 7" --out $(layout_dir)/../runs/egf_split_congestion.png
congestion_args_egf_sq := --layers M3 M5 M7 --area 0 0 199.962 199.8 --scale 2 --full 27 \
	--title "nets per gcell on M3, M5 and M7 at global route, red at 27" --out $(layout_dir)/../runs/egf_sq_congestion.png

# nets across each inner bank's lower band on M6 (routed) and the free M6 tracks of each gcell edge there
# from the global route's guides, after the layer's reserve
LOWER_BAND_DEF ?= $(if $(wildcard $(eco_results)/6_final.def),$(eco_results)/6_final.def,$(layout_results)/3_place.def)
lower_band_banks_egf := u_grid.u_bank1.u_ram="bank 1" u_grid.u_bank2.u_ram="bank 2"
layout-lower-band:
	python3 $(layout_dir)/lower_band.py --def $(LOWER_BAND_DEF) --guide $(layout_results)/route.guide \
		--adjustments "$$(sed -n "s/^export ROUTING_ADJUSTMENTS = //p" $(layout_dir)/$(LAYOUT).mk)" \
		$(or $(lower_band_banks_$(LAYOUT)),$(error no banks named for the lower band of $(LAYOUT))) \
		| tee $(layout_reports)/lower_band.txt

layout-congestion-picture:
	python3 $(layout_dir)/congestion_picture.py --guide $(layout_results)/route.guide --def $(layout_results)/3_place.def \
		$(addprefix --lef ,$(filter %fakeram_256x128.lef %fakeram7_256x256.lef,$(layout_lefs))) $(congestion_args_$(LAYOUT))

# worst setup slack of each clock gate's enable at the slow corner, at placement on estimates and on the
# routed layout of the ECO pass with its extraction
layout-enable-slack:
	$(ORFS_MAKE) run RUN_SCRIPT=$(layout_dir)/gate_enable_slack.tcl RUN_LOG_NAME_STEM=3_enable_slack \
	  ENABLE_ODB=3_place.odb ENABLE_SDC=3_place.sdc ENABLE_SPEF= ENABLE_REPORT=3_enable_slack.rpt > /dev/null
	$(ORFS_MAKE) FLOW_VARIANT=eco run RUN_SCRIPT=$(layout_dir)/gate_enable_slack.tcl RUN_LOG_NAME_STEM=6_enable_slack \
	  ENABLE_ODB=6_final.odb ENABLE_SDC=5_route.sdc ENABLE_SPEF=6_final.spef ENABLE_REPORT=6_enable_slack.rpt > /dev/null
	grep -h "^worst\|gates," $(layout_reports)/3_enable_slack.rpt $(layout_work)/reports/asap7/egf/eco/6_enable_slack.rpt

# the hold buffers on register data inputs, each endpoint's worst hold path at the fast corner split into
# the skew between its clock pins and the slack it would have without its buffers
layout-hold-causes:
	$(ORFS_MAKE) FLOW_VARIANT=eco run RUN_SCRIPT=$(layout_dir)/hold_causes.tcl RUN_LOG_NAME_STEM=6_hold_causes \
	  CAUSES_ODB=6_final.odb CAUSES_SDC=5_route.sdc CAUSES_SPEF=6_final.spef CAUSES_REPORT=6_hold_causes.rpt > /dev/null
	grep -h "^hold causes" $(layout_work)/reports/asap7/egf/eco/6_hold_causes.rpt

# lead of each SRAM clock over the registers that launch into its inputs, at the fast corner
layout-sram-lead:
	$(ORFS_MAKE) FLOW_VARIANT=eco run RUN_SCRIPT=$(layout_dir)/sram_lead.tcl RUN_LOG_NAME_STEM=6_sram_lead > /dev/null
	cat $(layout_work)/reports/asap7/egf/eco/6_sram_lead.rpt

# worst setup slack of every path group (units before the merger, each stage after it, the crossings and
# the port groups) at the slow corner: database, constraints, parasitics (placement, global_route or an
# extraction's SPEF) and flow variant
GROUP_ODB ?= 3_place.odb
GROUP_SDC ?= 3_place.sdc
GROUP_PARASITICS ?= placement
GROUP_SPEF ?=
GROUP_VARIANT ?= base
.PHONY: layout-group-slack
layout-group-slack:
	$(ORFS_MAKE) FLOW_VARIANT=$(GROUP_VARIANT) run RUN_SCRIPT=$(layout_dir)/group_slack.tcl \
	  RUN_LOG_NAME_STEM=$(basename $(GROUP_ODB))_group_slack GROUP_ODB=$(GROUP_ODB) GROUP_SDC=$(GROUP_SDC) \
	  GROUP_PARASITICS=$(GROUP_PARASITICS) GROUP_SPEF=$(GROUP_SPEF) \
	  GROUP_REPORT=$(layout_work)/reports/asap7/egf/$(GROUP_VARIANT)/$(basename $(GROUP_ODB))_group_slack.rpt > /dev/null
	cat $(layout_work)/reports/asap7/egf/$(GROUP_VARIANT)/$(basename $(GROUP_ODB))_group_slack.rpt
