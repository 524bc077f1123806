include tools/own.mk

.PHONY: own-checks own-scan own-reset own-latency own-shares own-clock own-targets own-targets-bad

OWN_DIR := $(abspath build/own$(layout_tag))
OWN_CHECKS := own-scan own-reset own-latency own-shares own-clock $(if $(filter egf_split,$(LAYOUT)),own-targets)

# inputs, each of which can be pointed at another layout
SCAN_NETLIST ?= $(eco_results)/6_final.v
RESET_NETLIST ?= $(layout_results)/3_place.v
LATENCY_NETLIST ?= $(eco_results)/6_final.v
SHARES_PLACED_DEF ?= $(layout_results)/3_place.def
SHARES_FINAL_DEF ?= $(eco_results)/6_final.def
CLOCK_NETLIST ?= $(eco_results)/6_final.v
CLOCK_SPEF_SS ?= $(views_stem)_ss.spef
CLOCK_SPEF_TT ?= $(views_stem)_tt.spef
CLOCK_SPEF_FF ?= $(views_stem)_ff.spef
CLOCK_SDC ?= constraints/$(if $(filter egf_split,$(LAYOUT)),egf_split,egf_1200)_func.sdc
CLOCK_LIMIT_PS ?= 5

# every check runs, and the target fails if any of them failed
own-checks:
	@failed=""; for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; echo "own checks passed"

# The kit models its RVT cells only. LVT and SLVT cells have the same functions, so each flavor gets a
# renamed copy of the models.
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_TT_*.v)) $(CELL_MODEL_DIR)/empty.v
CELL_FLAVORS := R L SL
# physical cells of the kit that its models leave out
PHYSICAL_CELLS := DECAPx2b TAPCELL_WITH_FILLER

$(OWN_DIR)/cells/models.f: $(CELL_MODELS) scripts/own.mk
	@test $(words $(CELL_MODELS)) -eq 6 || { echo "cell models missing in $(CELL_MODEL_DIR)"; exit 1; }
	rm -rf $(@D) && mkdir -p $(@D)
	@for flavor in $(CELL_FLAVORS); do for model in $(CELL_MODELS); do \
	  copy=$(@D)/$${flavor}_$$(basename $$model); \
	  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/g" $$model > $$copy || exit 1; \
	  echo "-v $$copy" >> $@.new; done; \
	  for cell in $(PHYSICAL_CELLS); do printf 'module %s_ASAP7_75t_%s;\nendmodule\n' $$cell $$flavor; done \
	    > $(@D)/$${flavor}_physical.v; echo "-v $(@D)/$${flavor}_physical.v" >> $@.new; done
	mv $@.new $@

# file list of a netlist: list, netlist, testbench files
netlist_files = mkdir -p $(dir $(1)) && printf '%s\n' $(2) $(MACRO_MODELS) > $(1) \
  && cat $(OWN_DIR)/cells/models.f >> $(1) && printf '%s\n' $(3) >> $(1)

# file list of the RTL: list, testbench files
rtl_files = mkdir -p $(dir $(1)) && sed -e 's|//.*||' $(RTL_LIST) > $(1) \
  && printf '%s\n' $(MACRO_MODELS) '-v $(ICG_MODEL)' $(2) >> $(1)

# a run passes when it prints its own pass line and no fail line: log, word
own_verdict = grep -qx '$(2) PASS' $(1) && ! grep -q '$(2) FAIL' $(1)

need_file = test -f $(1) || { echo "$(2) check failed: no $(1)"; exit 1; }

# scan shift through every chain of the routed netlist
SCAN_DIR := $(OWN_DIR)/scan

own-scan: $(OWN_DIR)/cells/models.f
	@$(call need_file,$(SCAN_NETLIST),scan)
	@mkdir -p $(SCAN_DIR)
	python3 scripts/scan_chains.py $(SCAN_NETLIST) --plusargs $(SCAN_DIR)/chains.args
	@$(call netlist_files,$(SCAN_DIR)/files.f,$(SCAN_NETLIST),tests/scan/egf_scan_tb.sv)
	@$(call run_timed_simulation,$(SCAN_DIR)/shift.log,egf_scan_tb,$(SCAN_DIR)/files.f,\
	  $$(cat $(SCAN_DIR)/chains.args),1,$(OWN_DIR)/cache,$(NETLIST_SIM_OPTIONS))
	@grep -E '^chain [0-9]+:' $(SCAN_DIR)/shift.log
	@$(call own_verdict,$(SCAN_DIR)/shift.log,SCAN) || { echo "scan check failed, log $(SCAN_DIR)/shift.log"; exit 1; }
	@echo "scan check passed"

# control outputs after both resets, in four states, on the RTL and the placed netlist
RESET_DIR := $(OWN_DIR)/reset

own-reset: $(OWN_DIR)/cells/models.f
	@$(call need_file,$(RESET_NETLIST),reset)
	@$(call rtl_files,$(RESET_DIR)/rtl.f,tests/reset/egf_reset_tb.sv)
	@$(call netlist_files,$(RESET_DIR)/netlist.f,$(RESET_NETLIST),tests/reset/egf_reset_tb.sv)
	@failed=0; for design in rtl netlist; do \
	  log=$(RESET_DIR)/$$design.log; options=$$([ $$design = netlist ] && echo '$(NETLIST_SIM_OPTIONS)'); \
	  ( $(call run_timed_simulation,$$log,egf_reset_tb,$(RESET_DIR)/$$design.f,,1,$(OWN_DIR)/cache,$$options) ); \
	  grep -E 'unknown in|outputs checked' $$log; \
	  if $(call own_verdict,$$log,RESET); then echo "reset pass $$design"; else echo "reset FAIL $$design"; failed=1; fi; \
	done; \
	if [ $$failed = 1 ]; then echo "reset check failed, logs in $(RESET_DIR)"; exit 1; fi
	@echo "reset check passed"

# release latency of the workload run on the RTL and the routed netlist
LATENCY_DIR := $(OWN_DIR)/latency
LATENCY_RUN = +test=workload +period_ns=$(BENCH_PERIOD)

own-latency: $(OWN_DIR)/cells/models.f
	@$(call need_file,$(LATENCY_NETLIST),latency)
	@$(call rtl_files,$(LATENCY_DIR)/rtl.f,$(BENCH_FILES))
	@$(call netlist_files,$(LATENCY_DIR)/netlist.f,rtl/egf_pkg.sv $(LATENCY_NETLIST),$(BENCH_FILES))
	@rm -f $(LATENCY_DIR)/*.log; for design in rtl netlist; do \
	  options=$$([ $$design = netlist ] && echo '$(NETLIST_SIM_OPTIONS)'); \
	  ( $(call run_timed_simulation,$(LATENCY_DIR)/$$design.log,$(BENCH_TOP),$(LATENCY_DIR)/$$design.f,\
	    $(LATENCY_RUN),1,$(OWN_DIR)/cache,$$options) ); \
	done; true
	python3 scripts/latency_compare.py --rtl $(LATENCY_DIR)/rtl.log --netlist $(LATENCY_DIR)/netlist.log

# utilization at placement and the SLVT share of the final layout, as the floorplan check measures them
own-shares:
	@python3 scripts/layout_shares.py --placed $(SHARES_PLACED_DEF) --final $(SHARES_FINAL_DEF) \
	  --config flow/config.mk --config flow/$(LAYOUT).mk $(addprefix --lef ,$(layout_lefs))

# insertion delay, skew and clock pin slew of clk and clk_cfg on the routed layout, one session per corner,
# with the platform's cell libraries of that corner and the typical SRAM views
CLOCK_DIR := $(OWN_DIR)/clock
CLOCK_CORNERS := SS:WC TT:TC FF:BC
CLOCK_SESSION_LIMIT_S ?= 600
clock_liberty = $(shell MAKEFLAGS= $(ORFS_MAKE) print-$(1)_NLDM_LIB_FILES print-ADDITIONAL_LIBS | sed -n -e 's/^[A-Z_]*LIBS*[A-Z_]*: //p')

# The mismatch of the trees is held to the limit at SS alone.
define clock_session
CLOCK_CORNER=$(1) CLOCK_LIBERTY="$(call clock_liberty,$(2))" CLOCK_NETLIST=$(CLOCK_NETLIST) \
  CLOCK_SPEF=$(CLOCK_SPEF_$(1)) CLOCK_SDC=$(CLOCK_SDC) CLOCK_RESULT=$(CLOCK_DIR)/$(1).txt \
  CLOCK_LIMIT_PS=$(if $(filter SS,$(1)),$(CLOCK_LIMIT_PS)) \
  timeout $(CLOCK_SESSION_LIMIT_S) sta -no_init -exit scripts/clock_insertion.tcl > $(CLOCK_DIR)/$(1).log 2>&1 \
  || { echo "clock insertion at $(1) failed, log $(CLOCK_DIR)/$(1).log"; failed=1; }; \
grep -E '^clock insertion: ' $(CLOCK_DIR)/$(1).log || true; \
grep -qx 'CLOCK PASS' $(CLOCK_DIR)/$(1).log || failed=1;
endef

own-clock:
	@$(call need_file,$(CLOCK_NETLIST),clock)
	@mkdir -p $(CLOCK_DIR)
	@failed=0; $(foreach corner,$(CLOCK_CORNERS),$(call clock_session,$(word 1,$(subst :, ,$(corner))),$(word 2,$(subst :, ,$(corner))))) \
	if [ $$failed = 1 ]; then echo "clock check failed, logs in $(CLOCK_DIR)"; exit 1; fi
	@echo "clock check passed"

# pin table of the integration notes, from the final DEF of a named run, one for each layout
pins_table_egf := doc/pins.rst
pins_table_egf_sq := doc/pins_square.rst
pins_table_egf_split := doc/pins_split.rst
PINS_DEF ?= $(eco_results)/6_final.def
PINS_TABLE ?= $(pins_table_$(LAYOUT))

.PHONY: doc-pins
doc-pins:
	@test -n "$(PINS_RUN)" || { echo "name the run that made $(PINS_DEF) with PINS_RUN"; exit 1; }
	@test -n "$(PINS_TABLE)" || { echo "no pin table is named for the layout $(LAYOUT)"; exit 1; }
	python3 scripts/pin_table.py --def $(PINS_DEF) --run $(PINS_RUN) --out $(PINS_TABLE)

# Targets of the split-bank derivative that sign-off gives no figure for, on its final layout
# (scripts/layout_targets.py): cells added and cell area, both without the spares, the overflow of
# the global route that detailed routing follows, and the drop of each rail against release 2.0's
# (run release-2.0-1200). The logic power is a goal of signoff/egf_split.toml.
TARGETS_MAX_ADDED ?= 9500
TARGETS_MAX_AREA ?= 9800
TARGETS_MAX_DROPS ?= VDD=1.55 VSS=1.71
TARGETS_KINDS ?= $(layout_reports)/cell_kinds.txt
TARGETS_SPARES ?= $(layout_work)/reports/asap7/egf/eco/6_spares.txt
TARGETS_SIGNOFF ?= $(BUILD)/signoff/$(LAYOUT)/report.json
TARGETS_GRT_LOG ?= $(layout_work)/logs/asap7/egf/base/5_1_grt.log
TARGETS_CONGESTION ?= $(layout_reports)/congestion_post_recover_power.rpt
layout_targets = python3 scripts/layout_targets.py --synth $(SYNTH_NETLIST) --kinds $(1) --spares $(2) --signoff $(3) \
  --grt-log $(TARGETS_GRT_LOG) --congestion $(4) --max-added $(TARGETS_MAX_ADDED) --max-area $(TARGETS_MAX_AREA) \
  $(addprefix --max-drop ,$(TARGETS_MAX_DROPS))

own-targets:
	@$(MAKE) --no-print-directory layout-cell-kinds > /dev/null
	@$(call layout_targets,$(TARGETS_KINDS),$(TARGETS_SPARES),$(TARGETS_SIGNOFF),$(TARGETS_CONGESTION)) \
	  || { echo "layout targets check failed"; exit 1; }
	@echo "layout targets check passed"

# The check must fail on each of four bad inputs: a cell count far over the bound, a last global route
# that leaves an edge over capacity, a drop item over its rail's bound, and no spare report.
TARGETS_BAD := $(OWN_DIR)/targets_bad
own-targets-bad:
	@rm -rf $(TARGETS_BAD) && mkdir -p $(TARGETS_BAD)
	@echo 'cell kinds: cells, physical and spare cells aside 999999' > $(TARGETS_BAD)/kinds.txt
	@printf 'violation type: Horizontal congestion\n\tsrcs: net:bad\n\tcomment: capacity:6 usage:7 congestion:1\n\tbbox = (100.3200, 0.5700) - (100.8900, 1.1400) on Layer -\n' \
	  > $(TARGETS_BAD)/$(notdir $(TARGETS_CONGESTION))
	@{ cat $(TARGETS_GRT_LOG); echo 'global_route -end_incremental -congestion_report_file $(TARGETS_BAD)/$(notdir $(TARGETS_CONGESTION))'; \
	  echo '[INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.'; \
	  echo 'wrote $(TARGETS_BAD)/$(notdir $(TARGETS_CONGESTION)) sha256=0'; echo 'estimate_parasitics -global_routing'; } > $(TARGETS_BAD)/grt.log
	@python3 -c 'import json; r=json.load(open("$(TARGETS_SIGNOFF)")); \
	  [i.update(text="9.99 % (bad input)") for i in r["checks"]["ir"]["items"] if i["name"]=="drop/VDD"]; \
	  json.dump(r,open("$(TARGETS_BAD)/report.json","w"))'
	@failed=0; \
	for case in "kinds:$(TARGETS_BAD)/kinds.txt $(TARGETS_SPARES) $(TARGETS_SIGNOFF) $(TARGETS_CONGESTION) $(TARGETS_GRT_LOG):^FAIL  cells added" \
	  "congestion:$(TARGETS_KINDS) $(TARGETS_SPARES) $(TARGETS_SIGNOFF) $(TARGETS_BAD)/$(notdir $(TARGETS_CONGESTION)) $(TARGETS_BAD)/grt.log:^FAIL  global route: 1 gcell edges" \
	  "drop:$(TARGETS_KINDS) $(TARGETS_SPARES) $(TARGETS_BAD)/report.json $(TARGETS_CONGESTION) $(TARGETS_GRT_LOG):^FAIL  drop on VDD 9.99%" \
	  "spares:$(TARGETS_KINDS) $(TARGETS_BAD)/none.txt $(TARGETS_SIGNOFF) $(TARGETS_CONGESTION) $(TARGETS_GRT_LOG):^FAIL  layout targets cannot be read"; do \
	  name=$${case%%:*}; rest=$${case#*:}; files=$${rest%%:*}; want=$${rest#*:}; set -- $$files; \
	  if python3 scripts/layout_targets.py --synth $(SYNTH_NETLIST) --kinds $$1 --spares $$2 --signoff $$3 \
	    --congestion $$4 --grt-log $$5 --max-added $(TARGETS_MAX_ADDED) --max-area $(TARGETS_MAX_AREA) \
	    $(addprefix --max-drop ,$(TARGETS_MAX_DROPS)) > $(TARGETS_BAD)/$$name.log 2>&1; then \
	    echo "layout targets check passed on the bad input $$name"; failed=1; \
	  elif grep -q "$$want" $(TARGETS_BAD)/$$name.log; then echo "layout targets check fails on the bad input $$name"; \
	  else echo "layout targets check failed on $$name for another cause, log $(TARGETS_BAD)/$$name.log"; failed=1; fi; \
	done; exit $$failed
