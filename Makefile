SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

include tools/tools.mk
-include flow/flow.mk
-include flow/split_checks.mk
include scripts/own.mk
-include scripts/duplicate.mk
-include tests/lanes.mk
-include tests/gates.mk
-include tests/bench_checks.mk
-include flow/views.mk
-include scripts/power.mk
-include scripts/base.mk
include scripts/pins.mk

BUILD := $(shell mkdir -p build && realpath build)
CONFIG := signoff/egf_1200.toml
RTL_LIST := rtl/files.f
RTL_FILES = $(shell sed -e 's|//.*||' $(RTL_LIST) 2>/dev/null)
FUNC_SDC := constraints/egf_1200_func.sdc
SYNTH_NAME := synth

# The split-bank derivative differs in its bank wrapper alone, so it has a file list, a synthesis and a
# configuration of its own, and the other layouts keep release 2.0's netlist.
# The layouts' base layers are built from the base netlist, whose merger is rtl/base/egf_merger.sv, and
# the ECO on the routed base brings them to the netlist of the RTL.
BASE_RTL_LIST := rtl/base/files.f
BASE_SYNTH_NAME := synth_base
ifeq ($(LAYOUT),egf_split)
CONFIG := signoff/egf_split.toml
RTL_LIST := rtl/split/files.f
SYNTH_NAME := synth_split
BASE_RTL_LIST := rtl/base/split_files.f
BASE_SYNTH_NAME := synth_split_base
endif
MACRO_MODELS := tests/models/fakeram_256x128.v tests/models/fakeram7_256x256.v
ICG_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: lint bench synth equivalence placed early ci ci-front ci-equivalence ci-floorplan signoff clean FORCE

# A stage is redone when the content of its inputs or its settings changes. Each stage depends on a list of
# their hashes, which is rewritten only when a hash differs, so that dates alone never start a stage.
# The list is written under a name of the shell's own, so that makes side by side that share a stage can
# check it at once.
define hash_inputs
@mkdir -p $(dir $(1))
@new=$(1).new.$$$$; { sha256sum $(2); echo '$(3)' | sha256sum; } > $$new; cmp -s $$new $(1) && rm $$new || mv $$new $(1)
endef

# lint of the RTL alone: the kit's cell models and the SRAM models are exempt, and so are package
# constants that a module does not use
LINT_DIR := $(BUILD)/lint

lint: $(RTL_LIST)
	@mkdir -p $(LINT_DIR)
	@printf '`verilator_config\nlint_off -file "%s"\nlint_off -file "*tests/models/*"\nlint_off -rule UNUSEDPARAM -file "*rtl/egf_pkg.sv"\n' \
	  '$(dir $(ICG_MODEL))*' > $(LINT_DIR)/exempt.vlt
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module egf \
	  $(LINT_DIR)/exempt.vlt -f $(RTL_LIST) $(MACRO_MODELS) -v $(ICG_MODEL)

# testbench, in Verilator and in the simulator, once for each run that design.json lists and at the period
# of each grade's first clock, with the logs of a period in a folder of its own
BENCH_DIR := $(BUILD)/bench$(SYNTH_NAME:synth%=%)
BENCH_DESIGNS := design.json design_1200.json

# After a Verilator build only its executable is kept: the precompiled headers and objects take about
# 150 MB per build, and the bench, gate and lane builds together would fill a small CI disk. Make depends
# on the executable alone, so a later run does not rebuild: folder, executable
verilator_slim = find $(1) -type f ! -name $(2) -delete
bench_field = $(shell python3 -c 'import json; bench = json.load(open("design.json"))["bench"]; print(" ".join(bench["$(1)"]) if isinstance(bench["$(1)"], list) else bench["$(1)"])')
design_period = $(shell python3 -c 'import json; print(json.load(open("$(1)"))["clocks"][0]["period_ns"])')
BENCH_TOP := $(call bench_field,top)
BENCH_FILES := $(call bench_field,files)
BENCH_PERIODS := $(foreach design,$(BENCH_DESIGNS),$(call design_period,$(design)))
BENCH_PERIOD := $(firstword $(BENCH_PERIODS))
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(run.replace(" ", "~") for run in json.load(open("design.json"))["bench"]["plusargs"]))')
# Heads more than 2^31 us apart have a run of their own beside the twelve of design.json, which is as many
# as sign-off's bench takes, so the project's targets add it to their lists.
FAR_RUN := +test=far

$(BENCH_DIR)/inputs.sha256: FORCE
	$(call hash_inputs,$@,$(BENCH_DESIGNS) $(RTL_LIST) $(RTL_FILES) $(BENCH_FILES) $(MACRO_MODELS) $(wildcard tests/cases/*))

$(BENCH_DIR)/bench.f: $(BENCH_DIR)/inputs.sha256
	sed -e 's|//.*||' $(RTL_LIST) > $@
	printf '%s\n' $(MACRO_MODELS) '-v $(ICG_MODEL)' $(BENCH_FILES) >> $@

$(BENCH_DIR)/verilator/$(BENCH_TOP): $(BENCH_DIR)/bench.f
	verilator --binary --timing -Wno-fatal -j $(THREADS) --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/verilator \
	  -o $(BENCH_TOP) -f $< > $(BENCH_DIR)/verilator.log 2>&1 || { tail -30 $(BENCH_DIR)/verilator.log; exit 1; }
	$(call verilator_slim,$(BENCH_DIR)/verilator,$(BENCH_TOP))

# A run passes when it exits cleanly, prints no BENCH FAIL, and its last line before the simulators' own
# closing report is BENCH PASS.
bench_verdict = ! grep -q 'BENCH FAIL' $(1) && [ "$$(grep -v '^- ' $(1) | tail -1)" = 'BENCH PASS' ]

# every run at every period, so that the list of failures is whole
$(BENCH_DIR)/passed: $(BENCH_DIR)/verilator/$(BENCH_TOP) $(BENCH_DIR)/bench.f
	@rm -f $@; failed=0; for period in $(BENCH_PERIODS); do \
	  folder=$(BENCH_DIR)/$${period}ns; mkdir -p $$folder; \
	  for run in $(BENCH_RUNS) $(FAR_RUN); do \
	    args="$${run//\~/ }"; name=$$(echo $$args | tr -d '+' | tr ' ' ','); args="$$args +period_ns=$$period"; \
	    log=$$folder/verilator_$$name.log; \
	    if $(BENCH_DIR)/verilator/$(BENCH_TOP) $$args > $$log 2>&1 && $(call bench_verdict,$$log); \
	    then echo "pass verilator $${period} ns $$name"; else echo "FAIL verilator $${period} ns $$name"; failed=1; fi; \
	    log=$$folder/simulator_$$name.log; \
	    if ( $(call run_simulation,$$log,$(BENCH_TOP),$(BENCH_DIR)/bench.f,$$args,1,$(BENCH_DIR)/simulator_cache) ) && $(call bench_verdict,$$log); \
	    then echo "pass simulator $${period} ns $$name"; else echo "FAIL simulator $${period} ns $$name"; failed=1; fi; \
	  done; \
	  grep -H '^FIGURE' $$folder/verilator_test=workload.log || failed=1; \
	done; exit $$failed
	touch $@

bench: $(BENCH_DIR)/passed

# The generator must write the committed case files byte for byte. It writes into a scratch folder,
# which is compared with tests/cases (the hand-written arithmetic examples aside), and the comparison
# must fail on a copy with one byte changed.
CASES_CHECK_DIR := $(BUILD)/cases_check
CASES_MANUAL := arithmetic.txt

# generated folder, committed folder
compare_cases = diff -r -q -x $(CASES_MANUAL) $(1) $(2)

.PHONY: cases-check cases-check-bad

$(CASES_CHECK_DIR)/generated/workload.cmd: tests/gen_cases.py model/egf_model.py FORCE
	rm -rf $(CASES_CHECK_DIR)/generated
	mkdir -p $(CASES_CHECK_DIR)
	python3 tests/gen_cases.py --out $(CASES_CHECK_DIR)/generated > $(CASES_CHECK_DIR)/generated.log 2>&1 \
	  || { tail -20 $(CASES_CHECK_DIR)/generated.log; exit 1; }

cases-check: $(CASES_CHECK_DIR)/generated/workload.cmd
	@$(call compare_cases,$(CASES_CHECK_DIR)/generated,tests/cases) \
	  || { echo "FAIL cases-check: the generator does not write tests/cases"; exit 1; }
	@echo "cases-check: the generator writes the $$(ls $(CASES_CHECK_DIR)/generated | wc -l) case files of tests/cases byte for byte"

cases-check-bad: $(CASES_CHECK_DIR)/generated/workload.cmd
	rm -rf $(CASES_CHECK_DIR)/damaged
	cp -r tests/cases $(CASES_CHECK_DIR)/damaged
	sed -i -e '$$s/.$$/x/' $(CASES_CHECK_DIR)/damaged/workload.grid
	! cmp -s tests/cases/workload.grid $(CASES_CHECK_DIR)/damaged/workload.grid
	@if $(call compare_cases,$(CASES_CHECK_DIR)/generated,$(CASES_CHECK_DIR)/damaged); \
	then echo "FAIL cases-check-bad: the comparison passed a damaged copy"; exit 1; fi
	@echo "cases-check-bad: the comparison failed on a copy with one byte changed, as it must"

# the cycles of every run against a reference revision of the RTL
-include tests/cycles.mk

# each grade's constraints against their templates; the check must fail on a copy with one changed delay
CONSTRAINTS_BAD_DIR := $(BUILD)/constraints_bad
.PHONY: constraints-check constraints-check-bad
constraints-check:
	python3 scripts/constraints.py --check

constraints-check-bad:
	rm -rf $(CONSTRAINTS_BAD_DIR) && mkdir -p $(CONSTRAINTS_BAD_DIR)
	cp constraints/*.sdc $(CONSTRAINTS_BAD_DIR)/
	sed -i -e 's/-max 470 \$$grid_outputs/-max 471 $$grid_outputs/' $(CONSTRAINTS_BAD_DIR)/egf_1200_func.sdc
	! cmp -s constraints/egf_1200_func.sdc $(CONSTRAINTS_BAD_DIR)/egf_1200_func.sdc
	@if python3 scripts/constraints.py --check --dir $(CONSTRAINTS_BAD_DIR); then \
	  echo "FAIL constraints-check-bad: the check passed a changed delay"; exit 1; fi
	@echo "constraints-check-bad: the check failed on a changed delay, as it must"

# synthesis at the slow corner
SYNTH_DIR := $(BUILD)/$(SYNTH_NAME)
SYNTH_NETLIST := $(SYNTH_DIR)/egf.v

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call hash_inputs,$@,$(RTL_LIST) $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk)

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages
	$(call run_synthesis,$(SYNTH_DIR),$(RTL_LIST),$(FUNC_SDC))

synth: $(SYNTH_NETLIST)

# the base netlist of the layouts
BASE_SYNTH_DIR := $(BUILD)/$(BASE_SYNTH_NAME)
BASE_NETLIST := $(BASE_SYNTH_DIR)/egf.v
BASE_RTL_FILES = $(shell sed -e 's|//.*||' $(BASE_RTL_LIST) 2>/dev/null)

$(BASE_SYNTH_DIR)/inputs.sha256: FORCE
	$(call hash_inputs,$@,$(BASE_RTL_LIST) $(BASE_RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk)

$(BASE_NETLIST): $(BASE_SYNTH_DIR)/inputs.sha256
	rm -rf $(BASE_SYNTH_DIR)/stages
	$(call run_synthesis,$(BASE_SYNTH_DIR),$(BASE_RTL_LIST),$(FUNC_SDC))

.PHONY: synth-base
synth-base: $(BASE_NETLIST)

# the logic that the ECO adds to the routed base's merger
LATE_HEADS_DIR := $(BUILD)/late_heads
LATE_HEADS_NETLIST := $(LATE_HEADS_DIR)/egf_late_heads.v

$(LATE_HEADS_DIR)/inputs.sha256: FORCE
	$(call hash_inputs,$@,eco/late_heads/change.sv eco/late_heads/change.sdc tools/synth_change.tcl tools/tools.mk)

$(LATE_HEADS_NETLIST): $(LATE_HEADS_DIR)/inputs.sha256
	$(call run_change_synthesis,$(LATE_HEADS_DIR),egf_late_heads,eco/late_heads/change.sv,eco/late_heads/change.sdc)

layout-eco: $(LATE_HEADS_NETLIST)

# The L and the square take release 2.0's synthesized netlist as their base, and the split-bank derivative
# its own, so each base netlist's digest is held to the committed one, which make synth-digest-update
# writes. The check must fail on a copy with one cell changed.
SYNTH_DIGEST := $(if $(filter synth_split,$(SYNTH_NAME)),views/split/egf_split_synth.sha256,views/egf_synth.sha256)
SYNTH_OWNER := $(if $(filter synth_split,$(SYNTH_NAME)),release 4.0's split-bank netlist,release 2.0's netlist)
SYNTH_DIGEST_BAD := $(BUILD)/synth_digest_bad$(SYNTH_NAME:synth%=%)
synth_digest_check = expected=$$(grep -v '^\#' $(SYNTH_DIGEST) | cut -d' ' -f1); actual=$$(sha256sum < $(1) | cut -d' ' -f1); \
  [ -n "$$expected" ] && [ "$$expected" = "$$actual" ]

.PHONY: synth-digest synth-digest-update synth-digest-bad
synth-digest: $(BASE_NETLIST)
	@$(call synth_digest_check,$(BASE_NETLIST)) || { echo "FAIL synth-digest: $(BASE_NETLIST) is not $(SYNTH_OWNER)"; exit 1; }
	@echo "synth-digest: $(BASE_NETLIST) is $(SYNTH_OWNER) ($$(cut -c1-16 <(sha256sum < $(BASE_NETLIST))))"

synth-digest-update: $(BASE_NETLIST)
	@mkdir -p $(dir $(SYNTH_DIGEST))
	{ echo '# written by make synth-digest-update: sha256 of the base netlist that the layouts of its file list take'; \
	  sha256sum < $(BASE_NETLIST) | sed -e 's| -$$| build/$(BASE_SYNTH_NAME)/egf.v|'; } > $(SYNTH_DIGEST)

synth-digest-bad: $(BASE_NETLIST)
	@mkdir -p $(SYNTH_DIGEST_BAD)
	sed -e '0,/_ASAP7_75t_L/s/_ASAP7_75t_L/_ASAP7_75t_SL/' $(BASE_NETLIST) > $(SYNTH_DIGEST_BAD)/egf.v
	@if $(call synth_digest_check,$(SYNTH_DIGEST_BAD)/egf.v); then echo "FAIL synth-digest-bad: a changed netlist passed"; exit 1; fi
	@echo "synth-digest-bad: a netlist with one cell changed fails the digest, as it must"

# equivalence of a netlist with the RTL, by default the synthesized one; a netlist of the base with the
# base RTL
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_NAME ?= $(SYNTH_NAME)
EQUIV_DIR := $(BUILD)/equivalence/$(EQUIV_NAME)
EQUIV_LIST ?= $(RTL_LIST)
EQUIV_STAGES ?= $(SYNTH_DIR)/stages
EQUIV_FILES = $(shell sed -e 's|//.*||' $(EQUIV_LIST) 2>/dev/null)

$(BUILD)/equivalence/$(EQUIV_NAME).sha256: $(EQUIV_NETLIST) FORCE
	$(call hash_inputs,$@,$(EQUIV_NETLIST) $(EQUIV_LIST) $(EQUIV_FILES) tools/equivalence.yaml tools/tools.mk tools/drop_ports.py)

$(BUILD)/equivalence/$(EQUIV_NAME).passed: $(BUILD)/equivalence/$(EQUIV_NAME).sha256
	$(call run_equivalence,$(EQUIV_DIR),$(EQUIV_NETLIST),$(EQUIV_LIST),$(EQUIV_STAGES))
	touch $@

equivalence: $(BUILD)/equivalence/$(EQUIV_NAME).passed

# layout through global placement and its legalization, redone when the netlist, the constraints or the
# flow change
PLACED_DEF = $(layout_results)/3_place.def
PLACED_NETLIST = $(layout_results)/3_place.v
FLOW_FILES = $(wildcard flow/*.mk flow/*.tcl flow/*.py)

$(layout_work)/placed.sha256: $(BASE_NETLIST) FORCE
	$(call hash_inputs,$@,$(BASE_NETLIST) $(FUNC_SDC) $(FLOW_FILES),$(ORFS_MAKE))

$(PLACED_NETLIST): $(layout_work)/placed.sha256
	$(MAKE) layout-netlist layout-floorplan layout-global-place layout-place
	$(ORFS_MAKE) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_verilog.tcl RUN_LOG_NAME_STEM=3_write_verilog \
	  ODB_FILE=$(layout_results)/3_place.odb VERILOG_FILE=$@ > /dev/null

placed: $(PLACED_NETLIST)

# constraints and taps on the placed layout
early: $(PLACED_NETLIST)
	signoff run $(CONFIG) -j $(THREADS) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

# every landing: sources, bench, coverage and mutants, the flow through placement, its netlist proved against the RTL, the
# constraints on the placed layout and the floorplan targets
ci-front:
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/front

ci-equivalence: $(PLACED_NETLIST)
	$(MAKE) equivalence EQUIV_NETLIST=$(PLACED_NETLIST) EQUIV_NAME=placed$(layout_tag) EQUIV_LIST=$(BASE_RTL_LIST) \
	  EQUIV_STAGES=$(BASE_SYNTH_DIR)/stages

ci-floorplan: $(PLACED_NETLIST)
	$(MAKE) layout-check LAYOUT_DEF=$(PLACED_DEF)

# Each layout runs in a make of its own at the pinned THREADS, side by side with the others: synthesis of
# the two netlists, then placement of the three layouts, then the proofs of the placed netlists of release
# 2.0 and of the split-bank derivative with the checks of every floorplan.
ci_layouts := egf egf_sq egf_split
ci_synth_layouts := egf egf_split
.PHONY: $(addprefix ci-synth-,$(ci_synth_layouts)) $(addprefix ci-place-,$(ci_layouts)) ci-checks-egf ci-checks-egf_sq \
	ci-checks-egf_split
$(addprefix ci-synth-,$(ci_synth_layouts)): ci-synth-%:
	$(MAKE) synth synth-base synth-digest synth-digest-bad LAYOUT=$*

# The flow's stages of one layout run one after another, though the layouts run side by side.
$(addprefix ci-place-,$(ci_layouts)): ci-place-%:
	$(MAKE) -j1 placed LAYOUT=$*

ci-checks-egf:
	$(MAKE) -j 3 ci-equivalence early ci-floorplan

ci-checks-egf_sq:
	$(MAKE) ci-floorplan layout-check-bad layout-check-spares-bad LAYOUT=egf_sq

ci-checks-egf_split:
	$(MAKE) -j 2 ci-equivalence ci-floorplan LAYOUT=egf_split
	$(MAKE) layout-check-pins-bad layout-check-plan-bad LAYOUT=egf_split

ci: ci-front
	$(MAKE) bench-lanes4 bench-schedule-check bench-gates bench-stream-check
	$(MAKE) cycles-check cycles-check-bad
	$(MAKE) cases-check cases-check-bad constraints-check constraints-check-bad pins-check pins-check-bad
	$(MAKE) -j 2 $(addprefix ci-synth-,$(ci_synth_layouts))
	$(MAKE) -j 3 $(addprefix ci-place-,$(ci_layouts))
	$(MAKE) -j 3 $(addprefix ci-checks-,$(ci_layouts))

# every level from a clean checkout to GDS for each layout, the sign-off of each configuration on its layout,
# and the cycle check
LAYOUTS := egf egf_sq egf_split
LAYOUT_CONFIGS_egf := signoff/egf_1200.toml signoff/egf.toml
LAYOUT_CONFIGS_egf_sq := signoff/egf_sq.toml
LAYOUT_CONFIGS_egf_split := signoff/egf_split.toml

signoff: $(SYNTH_NETLIST) $(BASE_NETLIST)
	status=0; $(MAKE) synth-digest synth-digest-bad || status=1; $(MAKE) synth synth-base synth-digest LAYOUT=egf_split || status=1; for layout in $(LAYOUTS); do $(MAKE) signoff-layout LAYOUT=$$layout || status=1; done; \
	  $(MAKE) cycles-check cycles-check-bad || status=1; exit $$status

.PHONY: signoff-layout
signoff-layout: $(SYNTH_NETLIST) $(BASE_NETLIST)
	$(MAKE) layout-netlist layout-floorplan layout-global-place layout-place
	$(ORFS_MAKE) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_verilog.tcl RUN_LOG_NAME_STEM=3_write_verilog \
	  ODB_FILE=$(layout_results)/3_place.odb VERILOG_FILE=$(PLACED_NETLIST) > /dev/null
	$(MAKE) layout-cts layout-route layout-finish layout-eco
	$(MAKE) views
	status=0; $(MAKE) layout-spares-final base-digest || status=1; \
	  $(MAKE) copies-equivalence copies-check || status=1; \
	  for config in $(LAYOUT_CONFIGS_$(LAYOUT)); do signoff run $$config -j $(THREADS) || status=1; done; \
	  $(MAKE) own-checks || status=1; $(MAKE) views-check || status=1; \
	  $(MAKE) cycles-check-netlist || status=1; \
	  exit $$status

clean:
	rm -rf $(BUILD)/synth $(BUILD)/equivalence $(BUILD)/bench $(BUILD)/signoff $(BUILD)/bench_lanes4 $(BUILD)/bench_schedule $(BUILD)/bench_gates \
	  $(BUILD)/bench_split $(BUILD)/bench_stream

# the method of a metal-only change on the spare cells
-include eco/eco.mk
