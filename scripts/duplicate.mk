.PHONY: copies-equivalence copies-check layout-stage-slack

# register copies made before the clock tree, proved equal to the placed netlist that they were made from,
# and their scan chains held to the floorplan and scan targets
# The netlist written before the copies must be the placed netlist itself, which the placed equivalence
# proves against the RTL, so that the two proofs join.
COPIES_BEFORE ?= $(layout_results)/4_0_before_copies.v
COPIES_NETLIST ?= $(layout_results)/4_0_copies.v
COPIES_DEF ?= $(layout_results)/4_0_copies.def

copies-equivalence:
	@for file in $(COPIES_BEFORE) $(COPIES_NETLIST) $(PLACED_NETLIST); do \
	  test -f $$file || { echo "copy equivalence failed: no $$file"; exit 1; }; done
	@cmp -s $(PLACED_NETLIST) $(COPIES_BEFORE) || { echo "copy equivalence failed: $(COPIES_BEFORE) is not the placed netlist"; exit 1; }
	$(call run_copy_equivalence,$(BUILD)/equivalence/copies$(layout_tag),$(COPIES_BEFORE),$(COPIES_NETLIST))

copies-check:
	@test -f $(COPIES_DEF) || { echo "copy check failed: no $(COPIES_DEF)"; exit 1; }
	$(MAKE) --no-print-directory layout-check LAYOUT_DEF=$(COPIES_DEF)
	@mkdir -p $(BUILD)/copies$(layout_tag)
	python3 scripts/scan_chains.py $(COPIES_NETLIST) --plusargs $(BUILD)/copies$(layout_tag)/chains.args

# worst slack of the stages after the merger on the routed layout of the ECO pass, with its extracted
# parasitics, for the column after routing in the duplication record
# STAGE_SPEF may name another extraction of the same layout, such as sign-off's.
STAGE_SPEF ?= 6_final.spef

layout-stage-slack:
	$(ORFS_MAKE) FLOW_VARIANT=eco run RUN_SCRIPT=$(layout_dir)/stage_slack.tcl RUN_LOG_NAME_STEM=6_stage_slack \
	  STAGE_ODB=6_final.odb STAGE_SDC=5_route.sdc STAGE_SPEF=$(STAGE_SPEF) > /dev/null
	cat $(layout_work)/reports/asap7/egf/eco/6_stage_slack.rpt
