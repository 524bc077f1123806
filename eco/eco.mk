# The radar enable of release 1.2, an ECO on the metal layers of the frozen base. The base's RTL, model,
# generator and testbench stay as they are; the patches in eco/ are applied to a copy of the project in
# the build folder, which the ECO's synthesis, bench and sign-off configuration read.
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch $(filter-out eco/rtl.patch,$(sort $(wildcard eco/*.patch)))
ECO_COPIED := Makefile design.json rtl tb model tests constraints tools scripts flow signoff doc
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/egf.v
ECO_LIST := eco/radar_enable.eco

.PHONY: eco-src eco-synth eco-bench eco-list-proof eco-list-proof-bad

$(ECO_DIR)/src.sha256: FORCE
	$(call hash_inputs,$@,$(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*' | sort))

$(ECO_SRC)/applied: $(ECO_DIR)/src.sha256
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --batch --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; done
	sed -e 's|^rtl/|$(ECO_SRC)/rtl/|' $(ECO_SRC)/rtl/files.f > $(ECO_SRC)/files_from_root.f
	cd $(ECO_SRC) && python3 tests/gen_cases.py > $(ECO_DIR)/cases.log
	python3 eco/design_from_root.py $(ECO_SRC)/design.json build/eco/src > $(ECO_DIR)/design.json
	touch $@

eco-src: $(ECO_SRC)/applied

# synthesis of the patched RTL, the netlist that the ECO'd layout is proven against
$(ECO_SYNTH_NETLIST): $(ECO_SRC)/applied tools/synth.tcl tools/tools.mk $(FUNC_SDC)
	rm -rf $(ECO_SYNTH_DIR) && mkdir -p $(ECO_SYNTH_DIR)
	$(call run_synthesis,$(ECO_SYNTH_DIR),$(ECO_SRC)/files_from_root.f,$(FUNC_SDC))

eco-synth: $(ECO_SYNTH_NETLIST)

# the patched testbench on the patched RTL, at eight lanes and at four, in the copy's own build folder
eco-bench: $(ECO_SRC)/applied
	$(MAKE) -C $(ECO_SRC) bench bench-lanes4 THREADS=$(THREADS)

# The patched RTL's synthesis is proven equal to the patched RTL. The logic list, applied to the base's
# synthesized netlist with new cells in place of spares, is then proven equal to that synthesis register
# by register, since both keep the RTL's register names.
$(ECO_DIR)/synth.passed: $(ECO_SYNTH_NETLIST)
	$(call run_equivalence,$(ECO_DIR)/synth_equivalence,$(ECO_SYNTH_NETLIST),$(ECO_SRC)/files_from_root.f,$(ECO_SYNTH_DIR)/stages)
	touch $@

define run_list_equivalence
rm -rf $(1) && mkdir -p $(1)/in/lib
@for lib in $(EQUIV_LIBS); do name=$$(basename $$lib .gz); \
  case $$lib in *.gz) gzip -dc $$lib > $(1)/in/lib/$$name ;; *) cp $$lib $(1)/in/lib/$$name ;; esac; done
python3 tools/drop_ports.py scan_out < $(2) > $(1)/in/golden.v
python3 tools/drop_ports.py scan_out < $(3) > $(1)/in/net.v
@sed -e "s|@LIBS@|$(equiv_lib_list)|" -e "s|@THREADS@|$(THREADS)|" tools/eco_list.yaml > $(1)/job.yaml
cd $(1) && { $(EQUIV_EXE) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; rm -rf in/lib; exit $$status; }
endef

$(ECO_DIR)/list.passed: $(ECO_DIR)/synth.passed $(SYNTH_NETLIST) $(ECO_LIST) eco/apply_netlist.py tools/eco_list.yaml
	mkdir -p $(ECO_DIR)/list
	python3 eco/apply_netlist.py $(SYNTH_NETLIST) $(ECO_LIST) $(ECO_DIR)/list/egf.v --names-from $(ECO_SYNTH_NETLIST)
	$(call run_list_equivalence,$(ECO_DIR)/list/equivalence,$(ECO_SYNTH_NETLIST),$(ECO_DIR)/list/egf.v)
	touch $@

eco-list-proof: $(ECO_DIR)/list.passed

# the proof must fail on a wrong list: here the pass of the input buffer taken as an OR
$(ECO_DIR)/list_bad.failed: $(ECO_DIR)/synth.passed $(SYNTH_NETLIST) $(ECO_LIST) eco/apply_netlist.py tools/eco_list.yaml
	mkdir -p $(ECO_DIR)/list_bad
	sed -e 's/^pass = AND2 /pass = OR2 /' $(ECO_LIST) > $(ECO_DIR)/list_bad/bad.eco
	! cmp -s $(ECO_LIST) $(ECO_DIR)/list_bad/bad.eco
	python3 eco/apply_netlist.py $(SYNTH_NETLIST) $(ECO_DIR)/list_bad/bad.eco $(ECO_DIR)/list_bad/egf.v --names-from $(ECO_SYNTH_NETLIST)
	if $(MAKE) --no-print-directory eco-list-run LIST_RUN_DIR=$(ECO_DIR)/list_bad/equivalence \
	  LIST_RUN_NETLIST=$(ECO_DIR)/list_bad/egf.v; then echo "eco: the proof passed a wrong list"; exit 1; fi
	touch $@

eco-list-proof-bad: $(ECO_DIR)/list_bad.failed

eco-list-run:
	$(call run_list_equivalence,$(LIST_RUN_DIR),$(ECO_SYNTH_NETLIST),$(LIST_RUN_NETLIST))

# the ECO on the base's final database, as a flow variant of its own
radar_results = $(layout_work)/results/asap7/egf/radar_enable
radar_reports = $(layout_work)/reports/asap7/egf/radar_enable
ECO_LAYOUT_INPUTS = $(eco_results)/6_1_fill.odb $(eco_results)/6_1_fill.sdc $(ECO_LIST) eco/radar_enable.tcl \
	eco/spare_map.tcl flow/clock_report.tcl $(FLOW_FILES)

.PHONY: eco-layout

$(radar_results)/inputs.sha256: FORCE
	$(call hash_inputs,$@,$(ECO_LAYOUT_INPUTS),$(ORFS_MAKE))

$(radar_results)/6_final.def: $(radar_results)/inputs.sha256
	cp $(eco_results)/6_1_fill.odb $(radar_results)/6_0_base.odb
	cp $(eco_results)/6_1_fill.sdc $(radar_results)/6_0_base.sdc
	$(ORFS_MAKE) FLOW_VARIANT=radar_enable run RUN_SCRIPT=$(abspath eco/radar_enable.tcl) RUN_LOG_NAME_STEM=6_0_radar_enable
	$(ORFS_MAKE) FLOW_VARIANT=radar_enable do-6_report do-gds
	cat $(radar_reports)/6_0_radar_enable.rpt

eco-layout: $(radar_results)/6_final.def

# trial mapping of the list onto the spares of the placed base, before the base is frozen
trial_results = $(layout_work)/results/asap7/egf/radar_trial
TRIAL_ODB ?= $(layout_results)/3_place.odb

.PHONY: eco-trial

eco-trial:
	mkdir -p $(trial_results)
	cp $(TRIAL_ODB) $(trial_results)/6_0_base.odb
	cp $(TRIAL_ODB:.odb=.sdc) $(trial_results)/6_0_base.sdc
	ECO_TRIAL=1 $(ORFS_MAKE) FLOW_VARIANT=radar_trial run RUN_SCRIPT=$(abspath eco/radar_enable.tcl) RUN_LOG_NAME_STEM=6_0_radar_trial
	cat $(layout_work)/reports/asap7/egf/radar_trial/6_0_radar_enable_trial.rpt

# CI: the patched copy's lock, design and bench checks, the patched bench at four lanes, and the proof of
# the logic list with its failing case
.PHONY: ci-eco

ci-eco: $(ECO_SRC)/applied
	signoff run signoff/egf_eco.toml -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/eco_front
	$(MAKE) -C $(ECO_SRC) bench-lanes4 THREADS=$(THREADS)
	$(MAKE) eco-list-proof eco-list-proof-bad

# the ECO, its views and its sign-off, after the base's
ECO_OWN = SCAN_NETLIST=$(radar_results)/6_final.v RESET_NETLIST=$(radar_results)/6_final.v \
	LATENCY_NETLIST=$(radar_results)/6_final.v SHARES_FINAL_DEF=$(radar_results)/6_final.def \
	CLOCK_NETLIST=$(radar_results)/6_final.v

.PHONY: eco-signoff eco-views

eco-views:
	$(MAKE) views views_results=$(radar_results)

eco-signoff:
	$(MAKE) eco-src eco-synth eco-list-proof
	$(MAKE) eco-layout
	$(MAKE) eco-views
	status=0; signoff run signoff/egf_eco.toml -j $(THREADS) || status=1; \
	  $(MAKE) own-checks $(ECO_OWN) || status=1; $(MAKE) views-check views_results=$(radar_results) || status=1; \
	  exit $$status

# the integration notes' table of spare cells left, from the ECO'd layout of a named run
.PHONY: doc-spares
doc-spares:
	@test -n "$(SPARES_RUN)" || { echo "name the run that made $(radar_results)/6_final.def with SPARES_RUN"; exit 1; }
	python3 scripts/spare_table.py --def $(radar_results)/6_final.def --run $(SPARES_RUN) --out doc/spares.rst

# the ECO's report of the record, from the last ECO layout
.PHONY: eco-report
eco-report:
	{ echo "# Written by eco/radar_enable.tcl in make eco-layout and copied by make eco-report; do not edit."; \
	  cat $(radar_reports)/6_0_radar_enable.rpt; } > runs/eco_radar_enable.rpt

# the duplication record's stage table on the ECO'd layout, by default with sign-off's SS extraction of it
ECO_STAGE_SPEF ?= $(abspath build/signoff/egf_eco/parasitics/SS.spef)
.PHONY: eco-stage-slack
eco-stage-slack:
	$(ORFS_MAKE) FLOW_VARIANT=radar_enable run RUN_SCRIPT=$(layout_dir)/stage_slack.tcl RUN_LOG_NAME_STEM=6_stage_slack \
	  STAGE_ODB=6_final.odb STAGE_SDC=6_1_fill.sdc STAGE_SPEF=$(ECO_STAGE_SPEF) > /dev/null
	cat $(radar_reports)/6_stage_slack.rpt

# the signal nets that the ECO changed against the base, by kind (new, rewired, moved only) and layer; the
# comparison must fail on a DEF whose net count disagrees with its NETS header
NET_CHANGES_BAD := $(BUILD)/eco/net_changes_bad
.PHONY: eco-net-changes eco-net-changes-bad
eco-net-changes:
	python3 scripts/net_changes.py $(eco_results)/6_final.def $(radar_results)/6_final.def --list moved

eco-net-changes-bad:
	mkdir -p $(NET_CHANGES_BAD)
	awk '/^NETS [0-9]+ ;/ { $$2 = $$2 + 1 } { print }' $(radar_results)/6_final.def > $(NET_CHANGES_BAD)/count.def
	! cmp -s $(radar_results)/6_final.def $(NET_CHANGES_BAD)/count.def
	python3 scripts/net_changes.py $(eco_results)/6_final.def $(NET_CHANGES_BAD)/count.def \
	  > $(NET_CHANGES_BAD)/count.log; status=$$?; cat $(NET_CHANGES_BAD)/count.log; \
	  test $$status -ne 0 && grep -q '^FAIL net changes: .*nets read, the section' $(NET_CHANGES_BAD)/count.log
	echo "eco-net-changes-bad: the comparison failed on a wrong net count, as it must"

# the routed picture of the README, from the ECO'd layout
.PHONY: eco-picture
eco-picture:
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(radar_results)/6_final.def PICTURE_PNG=$(radar_reports)/egf_routed.png \
		PICTURE_LEFS="$(layout_lefs)" PICTURE_HIDDEN="M1" \
		openroad -exit -no_splash $(layout_dir)/picture.tcl
	convert $(radar_reports)/egf_routed.png -colors 32 PNG8:runs/egf_routed.png
