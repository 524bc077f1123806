include tools/own.mk

.PHONY: own-checks own-scan own-reset own-latency own-shares own-clock

OWN_DIR := $(abspath build/own$(layout_tag))
OWN_CHECKS := own-scan own-reset own-latency own-shares own-clock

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
