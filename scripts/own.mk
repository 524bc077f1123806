include tools/own.mk

.PHONY: own-checks own-scan own-reset own-latency own-shares own-clock own-clock-bad own-targets own-targets-bad

OWN_DIR := $(abspath build/own$(layout_tag))
OWN_CHECKS := own-scan own-reset own-latency own-shares own-clock $(if $(filter egf egf_split,$(LAYOUT)),own-targets)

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

# On the L, the mean insertion of each clock stays within 5 ps of release 2.0's at every corner
# (integration notes, Clocks).
ifeq ($(LAYOUT),egf)
CLOCK_REFERENCE_SS ?= clk=239.5 clk_cfg=239.1
CLOCK_REFERENCE_TT ?= clk=181.6 clk_cfg=177.8
CLOCK_REFERENCE_FF ?= clk=149.4 clk_cfg=143.3
endif
CLOCK_REFERENCE_LIMIT_PS ?= 5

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
# session: corner, library corner, reference insertion, folder
define clock_session
CLOCK_CORNER=$(1) CLOCK_LIBERTY="$(call clock_liberty,$(2))" CLOCK_NETLIST=$(CLOCK_NETLIST) \
  CLOCK_SPEF=$(CLOCK_SPEF_$(1)) CLOCK_SDC=$(CLOCK_SDC) CLOCK_RESULT=$(4)/$(1).txt \
  CLOCK_LIMIT_PS=$(if $(filter SS,$(1)),$(CLOCK_LIMIT_PS)) \
  CLOCK_REFERENCE="$(3)" CLOCK_REFERENCE_LIMIT_PS=$(if $(3),$(CLOCK_REFERENCE_LIMIT_PS)) \
  timeout $(CLOCK_SESSION_LIMIT_S) sta -no_init -exit scripts/clock_insertion.tcl > $(4)/$(1).log 2>&1 \
  || { echo "clock insertion at $(1) failed, log $(4)/$(1).log"; failed=1; }; \
grep -E '^clock insertion: ' $(4)/$(1).log || true; \
grep -qx 'CLOCK PASS' $(4)/$(1).log || failed=1;
endef

own-clock:
	@$(call need_file,$(CLOCK_NETLIST),clock)
	@mkdir -p $(CLOCK_DIR)
	@failed=0; $(foreach corner,$(CLOCK_CORNERS),$(call clock_session,$(word 1,$(subst :, ,$(corner))),$(word 2,$(subst :, ,$(corner))),$(CLOCK_REFERENCE_$(word 1,$(subst :, ,$(corner)))),$(CLOCK_DIR))) \
	if [ $$failed = 1 ]; then echo "clock check failed, logs in $(CLOCK_DIR)"; exit 1; fi
	@echo "clock check passed"

# The check must fail at SS with the reference insertion of clk moved 10 ps later.
CLOCK_BAD_DIR := $(OWN_DIR)/clock_bad
CLOCK_BAD_REFERENCE = $(foreach entry,$(CLOCK_REFERENCE_SS),$(if $(filter clk=%,$(entry)),clk=$(shell awk 'BEGIN { print $(entry:clk=%=%) + 10 }'),$(entry)))

own-clock-bad:
	@test -n "$(CLOCK_REFERENCE_SS)" || { echo "clock check has no reference insertion for the layout $(LAYOUT)"; exit 1; }
	@$(call need_file,$(CLOCK_NETLIST),clock)
	@rm -rf $(CLOCK_BAD_DIR) && mkdir -p $(CLOCK_BAD_DIR)
	@failed=0; $(call clock_session,SS,WC,$(CLOCK_BAD_REFERENCE),$(CLOCK_BAD_DIR)) \
	if [ $$failed = 0 ]; then echo "clock check passed on the bad reference $(CLOCK_BAD_REFERENCE)"; exit 1; fi; \
	grep -q '^clock insertion: clk at SS mean .* over the limit' $(CLOCK_BAD_DIR)/SS.log \
	  || { echo "clock check failed on the bad reference for another cause, log $(CLOCK_BAD_DIR)/SS.log"; exit 1; }
	@echo "clock check fails on the bad reference $(CLOCK_BAD_REFERENCE)"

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

# Targets of the L and of the split-bank derivative that sign-off gives no figure for, on the final
# layout (scripts/layout_targets.py): cells added and cell area, both without the spares, the overflow
# of the global route that detailed routing follows, and the drop of each rail against release 2.0's
# at 1.2 GHz (run release-2.0-1200). The logic power is a goal of each sign-off configuration. The L is
# signed off at both grades, so its drops are held at 1.067 GHz as well (run release-2.0-937), each
# grade against the report in sign-off's folder of its configuration and to release 2.0's figures as
# that report gives them. The global route of the L must also keep back release 2.0's share of each
# layer over the whole core, and the router's count of tracks over is set against release 2.0's.
ifeq ($(LAYOUT),egf)
TARGETS_SIGNOFF ?= egf_1200=$(BUILD)/signoff/egf_1200/report.json egf=$(BUILD)/signoff/egf/report.json
TARGETS_MAX_DROPS ?= egf_1200:VDD=1.5514 egf_1200:VSS=1.7113 egf:VDD=1.3793 egf:VSS=1.5216
TARGETS_RESERVE ?= M2=0.4 M3=0.25 M4=0.2 M5=0.25 M6=0.1 M7=0.25
TARGETS_OVERFLOW_REFERENCE ?= 172
endif
TARGETS_MAX_ADDED ?= 9500
TARGETS_MAX_AREA ?= 9800
TARGETS_MAX_DROPS ?= VDD=1.55 VSS=1.71
TARGETS_KINDS ?= $(layout_reports)/cell_kinds.txt
TARGETS_SPARES ?= $(layout_work)/reports/asap7/egf/eco/6_spares.txt
TARGETS_SIGNOFF ?= $(BUILD)/signoff/$(LAYOUT)/report.json
TARGETS_GRT_LOG ?= $(layout_work)/logs/asap7/egf/base/5_1_grt.log
TARGETS_CONGESTION ?= $(layout_reports)/congestion_post_recover_power.rpt

# check: kinds, spares, sign-off reports, congestion report, route log
layout_targets = python3 scripts/layout_targets.py --synth $(SYNTH_NETLIST) --kinds $(1) --spares $(2) \
  $(addprefix --signoff ,$(3)) --grt-log $(5) --congestion $(4) --max-added $(TARGETS_MAX_ADDED) \
  --max-area $(TARGETS_MAX_AREA) $(addprefix --max-drop ,$(TARGETS_MAX_DROPS)) $(addprefix --reserve ,$(TARGETS_RESERVE)) \
  $(addprefix --overflow-reference ,$(TARGETS_OVERFLOW_REFERENCE))

own-targets:
	@$(MAKE) --no-print-directory layout-cell-kinds > /dev/null
	@$(call layout_targets,$(TARGETS_KINDS),$(TARGETS_SPARES),$(TARGETS_SIGNOFF),$(TARGETS_CONGESTION),$(TARGETS_GRT_LOG)) \
	  || { echo "layout targets check failed"; exit 1; }
	@echo "layout targets check passed"

# The check must fail on each bad input: a cell count far over the bound, a last global route that
# leaves an edge over capacity, a drop item over its rail's bound in each sign-off report, and no spare
# report. Where the route is held to its reserve, it must also fail on a log in which M6 keeps back
# nothing, and on a last global route that ends with the reference's count of tracks over.
TARGETS_BAD := $(OWN_DIR)/targets_bad
targets_label = $(if $(findstring =,$(1)),$(firstword $(subst =, ,$(1))))
targets_report = $(lastword $(subst =, ,$(1)))
targets_bad_report = $(TARGETS_BAD)/report$(addprefix _,$(call targets_label,$(1))).json
targets_bad_reports = $(patsubst $(1),$(addsuffix =,$(call targets_label,$(1)))$(call targets_bad_report,$(1)),$(TARGETS_SIGNOFF))

# bad input: name, kinds, spares, sign-off reports, congestion report, route log, wanted lines
define targets_case
if $(call layout_targets,$(2),$(3),$(4),$(5),$(6)) > $(TARGETS_BAD)/$(1).log 2>&1; then \
  echo "layout targets check passed on the bad input $(1)"; failed=1; \
elif grep -q '$(7)' $(TARGETS_BAD)/$(1).log $(if $(8),&& grep -q '$(8)' $(TARGETS_BAD)/$(1).log); then \
  echo "layout targets check fails on the bad input $(1)"; \
else echo "layout targets check failed on $(1) for another cause, log $(TARGETS_BAD)/$(1).log"; failed=1; fi;
endef

own-targets-bad:
	@rm -rf $(TARGETS_BAD) && mkdir -p $(TARGETS_BAD)
	@echo 'cell kinds: cells, physical and spare cells aside 999999' > $(TARGETS_BAD)/kinds.txt
	@printf 'violation type: Horizontal congestion\n\tsrcs: net:bad\n\tcomment: capacity:6 usage:7 congestion:1\n\tbbox = (100.3200, 0.5700) - (100.8900, 1.1400) on Layer -\n' \
	  > $(TARGETS_BAD)/$(notdir $(TARGETS_CONGESTION))
	@{ cat $(TARGETS_GRT_LOG); echo 'global_route -end_incremental -congestion_report_file $(TARGETS_BAD)/$(notdir $(TARGETS_CONGESTION))'; \
	  echo '[INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.'; \
	  echo 'wrote $(TARGETS_BAD)/$(notdir $(TARGETS_CONGESTION)) sha256=0'; echo 'estimate_parasitics -global_routing'; } > $(TARGETS_BAD)/grt.log
	@$(foreach entry,$(TARGETS_SIGNOFF),python3 -c 'import json; r=json.load(open("$(call targets_report,$(entry))")); \
	  [i.update(text="9.99 % (bad input)") for i in r["checks"]["ir"]["items"] if i["name"]=="drop/VDD"]; \
	  json.dump(r,open("$(call targets_bad_report,$(entry))","w"))' &&) true
ifneq ($(TARGETS_RESERVE),)
	@awk -v shares='$(patsubst M6=%,M6=0,$(TARGETS_RESERVE))' 'BEGIN { count = split(shares, entries, " ") } \
	  /^global route: / { next } \
	  /^global_route / && !done { for (i = 1; i <= count; i++) { split(entries[i], pair, "="); \
	    print "global route: " pair[1] " keeps back " pair[2] " of its tracks" } done = 1 } { print }' \
	  $(TARGETS_GRT_LOG) > $(TARGETS_BAD)/grt_reserve.log
endif
ifneq ($(TARGETS_OVERFLOW_REFERENCE),)
	@mkdir -p $(TARGETS_BAD)/overflow
	@for edge in $$(seq $(TARGETS_OVERFLOW_REFERENCE)); do \
	  printf 'violation type: Horizontal congestion\n\tsrcs: net:bad\n\tcomment: capacity:6 usage:7 congestion:1\n\tbbox = (100.3200, 0.5700) - (100.8900, 1.1400) on Layer -\n'; \
	done > $(TARGETS_BAD)/overflow/$(notdir $(TARGETS_CONGESTION))
	@{ cat $(TARGETS_GRT_LOG); echo 'global_route -end_incremental -congestion_report_file $(TARGETS_BAD)/overflow/$(notdir $(TARGETS_CONGESTION))'; \
	  echo '[INFO GRT-9010] $(TARGETS_OVERFLOW_REFERENCE) gcell edges exceed the adjusted capacity by $(TARGETS_OVERFLOW_REFERENCE) tracks; all have free tracks.'; \
	  echo 'wrote $(TARGETS_BAD)/overflow/$(notdir $(TARGETS_CONGESTION)) sha256=0'; echo 'estimate_parasitics -global_routing'; } > $(TARGETS_BAD)/grt_overflow.log
endif
	@failed=0; \
	$(call targets_case,kinds,$(TARGETS_BAD)/kinds.txt,$(TARGETS_SPARES),$(TARGETS_SIGNOFF),$(TARGETS_CONGESTION),$(TARGETS_GRT_LOG),^FAIL  cells added) \
	$(call targets_case,congestion,$(TARGETS_KINDS),$(TARGETS_SPARES),$(TARGETS_SIGNOFF),$(TARGETS_BAD)/$(notdir $(TARGETS_CONGESTION)),$(TARGETS_BAD)/grt.log,^FAIL  global route: 1 gcell edges) \
	$(foreach entry,$(TARGETS_SIGNOFF),$(call targets_case,drop$(addprefix _,$(call targets_label,$(entry))),$(TARGETS_KINDS),$(TARGETS_SPARES),$(call targets_bad_reports,$(entry)),$(TARGETS_CONGESTION),$(TARGETS_GRT_LOG),^FAIL  drop on VDD 9.99%$(if $(call targets_label,$(entry)), under $(call targets_label,$(entry))\b))) \
	$(call targets_case,spares,$(TARGETS_KINDS),$(TARGETS_BAD)/none.txt,$(TARGETS_SIGNOFF),$(TARGETS_CONGESTION),$(TARGETS_GRT_LOG),^FAIL  layout targets cannot be read) \
	$(if $(TARGETS_RESERVE),$(call targets_case,reserve,$(TARGETS_KINDS),$(TARGETS_SPARES),$(TARGETS_SIGNOFF),$(TARGETS_CONGESTION),$(TARGETS_BAD)/grt_reserve.log,^FAIL  global route: M6 keeps back 0 of its tracks)) \
	$(if $(TARGETS_OVERFLOW_REFERENCE),$(call targets_case,overflow,$(TARGETS_KINDS),$(TARGETS_SPARES),$(TARGETS_SIGNOFF),$(TARGETS_BAD)/overflow/$(notdir $(TARGETS_CONGESTION)),$(TARGETS_BAD)/grt_overflow.log,^FAIL  global route: $(TARGETS_OVERFLOW_REFERENCE) gcell edges,^FAIL  global route: $(TARGETS_OVERFLOW_REFERENCE) tracks over .* not below the reference $(TARGETS_OVERFLOW_REFERENCE))) \
	exit $$failed
