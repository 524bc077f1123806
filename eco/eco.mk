# A metal-only change maps a logic list (eco/NAME.eco, in the form that eco/spare_map.tcl reads) onto the
# spare cells of a base and routes it on the metal layers. The list is named by ECO_LIST and the base's
# database by ECO_BASE, an .odb with its .sdc beside it: the placed base for a trial, the routed and
# filled base for the change. The layout is a flow variant named after the list.
ECO_LIST ?=
ECO_BASE ?=
ECO_NAME ?= $(basename $(notdir $(ECO_LIST)))
eco_variant_results = $(layout_work)/results/asap7/egf/$(ECO_NAME)
eco_variant_reports = $(layout_work)/reports/asap7/egf/$(ECO_NAME)
trial_results = $(layout_work)/results/asap7/egf/$(ECO_NAME)_trial
trial_reports = $(layout_work)/reports/asap7/egf/$(ECO_NAME)_trial

# Each target stops before it touches the flow when its list or base is not given. The base flow's own
# variants are never a change's name.
define eco_need_list
@test -n "$(ECO_LIST)" || { echo "eco: name the logic list of the change with ECO_LIST=eco/NAME.eco"; exit 1; }
@test -f "$(ECO_LIST)" || { echo "eco: no logic list $(ECO_LIST)"; exit 1; }
@case "$(ECO_NAME)" in base|eco|views) echo "eco: the list's name $(ECO_NAME) is a variant of the base flow"; exit 1 ;; esac
endef

define eco_need_base
@test -n "$(ECO_BASE)" || { echo "eco: name the base's database with ECO_BASE=FILE.odb (its .sdc beside it)"; exit 1; }
@test -f "$(ECO_BASE)" -a -f "$(ECO_BASE:.odb=.sdc)" || { echo "eco: no $(ECO_BASE) or no $(ECO_BASE:.odb=.sdc)"; exit 1; }
endef

.PHONY: eco-trial eco-layout eco-net-changes eco-net-changes-bad doc-spares

# trial mapping of the list onto the spares of the placed base, before the base is frozen
eco-trial:
	$(eco_need_list)
	$(eco_need_base)
	rm -rf $(trial_results) && mkdir -p $(trial_results)
	cp $(ECO_BASE) $(trial_results)/6_0_base.odb
	cp $(ECO_BASE:.odb=.sdc) $(trial_results)/6_0_base.sdc
	ECO_TRIAL=1 ECO_LIST=$(abspath $(ECO_LIST)) $(ORFS_MAKE) FLOW_VARIANT=$(ECO_NAME)_trial run \
	  RUN_SCRIPT=$(abspath eco/metal_eco.tcl) RUN_LOG_NAME_STEM=6_0_metal_eco_trial
	cat $(trial_reports)/6_0_metal_eco_trial.rpt

# the change on the base's final database, redone when the list, the base or the scripts change
ECO_LAYOUT_INPUTS = $(ECO_BASE) $(ECO_BASE:.odb=.sdc) $(ECO_LIST) eco/metal_eco.tcl eco/spare_map.tcl \
	flow/clock_report.tcl $(FLOW_FILES)

$(eco_variant_results)/inputs.sha256: FORCE
	$(eco_need_list)
	$(eco_need_base)
	$(call hash_inputs,$@,$(ECO_LAYOUT_INPUTS),$(ORFS_MAKE))

$(eco_variant_results)/6_final.def: $(eco_variant_results)/inputs.sha256
	cp $(ECO_BASE) $(eco_variant_results)/6_0_base.odb
	cp $(ECO_BASE:.odb=.sdc) $(eco_variant_results)/6_0_base.sdc
	ECO_LIST=$(abspath $(ECO_LIST)) $(ORFS_MAKE) FLOW_VARIANT=$(ECO_NAME) run \
	  RUN_SCRIPT=$(abspath eco/metal_eco.tcl) RUN_LOG_NAME_STEM=6_0_metal_eco
	$(ORFS_MAKE) FLOW_VARIANT=$(ECO_NAME) do-6_report do-gds
	cat $(eco_variant_reports)/6_0_metal_eco.rpt

eco-layout: $(eco_variant_results)/6_final.def

# The signal nets that the change made new, rewired or only moved against the base, by layer. The
# comparison must fail on a DEF whose net count disagrees with its NETS header, shown here on a copy of
# the base flow's final DEF. With ECO_CROSS naming a bank, the new nets' wires on M6 over it within its
# lower band are listed too.
ECO_BASE_DEF ?=
ECO_CROSS ?=
ECO_CROSS_BAND ?= 0 37
eco_cross_args = $(if $(ECO_CROSS),--cross $(ECO_CROSS) --layer M6 --band $(ECO_CROSS_BAND) \
	$(addprefix --lef ,$(filter %fakeram_256x128.lef %fakeram7_256x256.lef,$(layout_lefs))))
NET_CHANGES_BAD := $(BUILD)/eco/net_changes_bad
NET_CHANGES_BAD_DEF := $(eco_results)/6_final.def

eco-net-changes:
	$(eco_need_list)
	@test -n "$(ECO_BASE_DEF)" || { echo "eco: name the base's final DEF with ECO_BASE_DEF=FILE.def"; exit 1; }
	python3 scripts/net_changes.py $(ECO_BASE_DEF) $(eco_variant_results)/6_final.def --list moved \
	  $(eco_cross_args)

eco-net-changes-bad:
	@test -f $(NET_CHANGES_BAD_DEF) || { echo "eco: no $(NET_CHANGES_BAD_DEF); make signoff writes it"; exit 1; }
	mkdir -p $(NET_CHANGES_BAD)
	awk '/^NETS [0-9]+ ;/ { $$2 = $$2 + 1 } { print }' $(NET_CHANGES_BAD_DEF) > $(NET_CHANGES_BAD)/count.def
	! cmp -s $(NET_CHANGES_BAD_DEF) $(NET_CHANGES_BAD)/count.def
	python3 scripts/net_changes.py $(NET_CHANGES_BAD_DEF) $(NET_CHANGES_BAD)/count.def \
	  > $(NET_CHANGES_BAD)/count.log; status=$$?; cat $(NET_CHANGES_BAD)/count.log; \
	  test $$status -ne 0 && grep -q '^FAIL net changes: .*nets read, the section' $(NET_CHANGES_BAD)/count.log
	echo "eco-net-changes-bad: the comparison failed on a wrong net count, as it must"
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  found = re.search(r"\n +- (\S+) [^;]*?NEW M6 \( (-?\d+) ", text); \
	  start, end = found.span(); piece = text[start:end].replace("- " + found.group(1) + " ", "- eco_bad_point ", 1); \
	  piece = piece[:piece.rindex(found.group(2))] + "y "; open(sys.argv[2], "w").write(text[:start] + piece + text[end:])' \
	  $(NET_CHANGES_BAD_DEF) $(NET_CHANGES_BAD)/point.def
	python3 scripts/net_changes.py $(NET_CHANGES_BAD_DEF) $(NET_CHANGES_BAD)/point.def --cross u_grid.u_bank2.u_ram \
	  --layer M6 --band 0 84 $(addprefix --lef ,$(filter %fakeram7_256x256.lef,$(layout_lefs))) \
	  > $(NET_CHANGES_BAD)/point.log; status=$$?; tail -1 $(NET_CHANGES_BAD)/point.log; \
	  test $$status -ne 0 && grep -q '^FAIL net changes: .*cannot be parsed' $(NET_CHANGES_BAD)/point.log
	echo "eco-net-changes-bad: the crossing list failed on a point that cannot be parsed, as it must"

# the integration notes' table of spare cells, used and left, from the final DEF of a named run: the base
# flow's, or a change's with SPARES_DEF
SPARES_DEF ?= $(eco_results)/6_final.def

doc-spares:
	@test -n "$(SPARES_RUN)" || { echo "name the run that made $(SPARES_DEF) with SPARES_RUN"; exit 1; }
	python3 scripts/spare_table.py --def $(SPARES_DEF) --run $(SPARES_RUN) --out doc/spares.rst
