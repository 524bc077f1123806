.PHONY: power-table power-table-bad

# power of the routed layout by unit and kind, from sign-off's per-instance table on the workload
POWER_SIGNOFF ?= $(abspath build/signoff/egf)
POWER_DEF ?= $(eco_results)/6_final.def
POWER_TITLE ?= sign-off power check of the current layout
POWER_OUT ?= $(abspath build/power)
power_lefs = $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7*.lef) \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef
power_table = python3 scripts/power_table.py --instances $(1) --def $(2) $(addprefix --lef ,$(power_lefs)) \
	--report $(3) --title "$(4)" --json $(5)

power-table:
	@mkdir -p $(POWER_OUT)
	$(call power_table,$(POWER_SIGNOFF)/power/instances.tsv,$(POWER_DEF),$(POWER_SIGNOFF)/report.json,$(POWER_TITLE),$(POWER_OUT)/power.json) \
	  | tee $(POWER_OUT)/power.rst

# the table must fail on a missing, a cut and a garbled per-instance table
power-table-bad:
	@mkdir -p $(POWER_OUT)/bad
	head -n 150000 $(POWER_SIGNOFF)/power/instances.tsv > $(POWER_OUT)/bad/cut.tsv
	sed -e '5000 s/\t[^\t]*$$/\tnone/' $(POWER_SIGNOFF)/power/instances.tsv > $(POWER_OUT)/bad/garbled.tsv
	@for table in $(POWER_OUT)/bad/missing.tsv $(POWER_OUT)/bad/cut.tsv $(POWER_OUT)/bad/garbled.tsv; do \
	  if $(call power_table,$$table,$(POWER_DEF),$(POWER_SIGNOFF)/report.json,bad,$(POWER_OUT)/bad/out.json) > /dev/null 2>$(POWER_OUT)/bad/log; \
	  then echo "power table passed on $$table"; exit 1; fi; \
	  echo "failed as it must on $$(basename $$table): $$(cat $(POWER_OUT)/bad/log)"; done
