.PHONY: views views-check views-check-bad views-update

# Each layout has its own views: the L's (egf) in build/views and views/, the square's (egf_sq) in
# build/views_sq and views/square/, the split-bank L's (egf_split) in build/views_split and views/split/,
# with the layout's name as the prefix of their files.
views_committed_egf := views
views_committed_egf_sq := views/square
views_committed_egf_split := views/split
views_dir ?= $(abspath build)/views$(layout_tag)
views_committed ?= $(or $(views_committed_$(LAYOUT)),$(error no committed folder for the views of $(LAYOUT)))
views_prefix := $(LAYOUT)
views_stem := $(views_dir)/$(views_prefix)
views_work := $(views_dir)/work
# the final layout whose views are written
views_results ?= $(eco_results)
views_database = $(views_results)/6_final.odb
views_corners := ss tt ff
views_modes := func shift
# constraints of each grade, by the prefix of their files; the timing models come from the 1.2 GHz grade
views_grades_egf := egf egf_1200
views_grades_egf_sq := egf_1200
views_grades_egf_split := egf_split
views_model_grade := $(if $(filter egf_split,$(LAYOUT)),egf_split,egf_1200)
views_grades := $(or $(views_grades_$(LAYOUT)),$(views_model_grade))
views_tech_lef := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# the platform's name of each corner
views_platform_ss := WC
views_platform_tt := TC
views_platform_ff := BC

# a session of the router with one corner's libraries: corner, script, log name
views_session = VIEWS_DATABASE=$(views_database) VIEWS_DIR=$(views_dir) VIEWS_WORK=$(views_work) \
  VIEWS_PREFIX=$(views_prefix) $(ORFS_MAKE) FLOW_VARIANT=views CORNERS= CORNER=$(views_platform_$(1)) run \
  RUN_SCRIPT=$(layout_dir)/$(2) RUN_LOG_NAME_STEM=views_$(3) > $(views_work)/$(3).log 2>&1 \
  || { tail -20 $(views_work)/$(3).log; exit 1; }

views_files := $(views_stem).gds $(views_stem).lef $(views_stem).v $(views_stem)_pg.v \
  $(foreach corner,$(views_corners),$(views_stem)_$(corner).lib $(views_stem)_$(corner).spef \
    $(foreach grade,$(views_grades),$(foreach mode,$(views_modes),$(views_dir)/$(grade)_$(mode)_$(corner).sdc \
      $(views_work)/$(grade)_$(mode)_$(corner).timed)))

views: $(views_files)

$(views_stem).gds: $(views_results)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# abstract and netlists
$(views_stem).lef $(views_stem).v $(views_stem)_pg.v &: $(views_database) flow/views_lef.tcl flow/views_lef.py
	@mkdir -p $(views_work)
	$(call views_session,ss,views_lef.tcl,lef)
	python3 flow/views_lef.py $(views_work)/$(views_prefix)_abstract.lef --outline $(views_work)/$(views_prefix)_outline.txt \
	  --tech-lef $(views_tech_lef) -o $(views_stem).lef

# The kit's extraction rules hold one process corner, so the three corners share one extraction.
$(views_stem)_ss.spef: $(views_database) flow/views_parasitics.tcl
	@mkdir -p $(views_work)
	VIEWS_SPEF=$@ $(call views_session,ss,views_parasitics.tcl,parasitics)

$(views_stem)_tt.spef $(views_stem)_ff.spef: $(views_stem)_ss.spef
	cp $< $@

# Constraints of each grade, mode and corner: the committed file on the final layout, written out with the
# reference pins that its port budgets count from, then with those resolved to numbers, and then read
# alone and compared. The functional session of the 1.2 GHz grade writes the corner's timing model.
define views_corner_mode
$(views_work)/$(3)_$(2)_$(1)_referenced.sdc: $(views_stem)_$(1).spef $(views_database) constraints/$(3)_$(2).sdc \
  flow/views_constraints.tcl
	VIEWS_SPEF=$(views_stem)_$(1).spef VIEWS_MODE_SDC=$(abspath constraints/$(3)_$(2).sdc) VIEWS_MODE=$(2) VIEWS_OUT=$$@ \
	  $$(call views_session,$(1),views_constraints.tcl,constraints_$(3)_$(2)_$(1))

$(views_dir)/$(3)_$(2)_$(1).sdc $(views_work)/$(3)_$(2)_$(1).slacks &: $(views_work)/$(3)_$(2)_$(1)_referenced.sdc \
  flow/views_resolve.tcl
	VIEWS_SPEF=$(views_stem)_$(1).spef VIEWS_REFERENCED_SDC=$$< VIEWS_SDC=$(views_dir)/$(3)_$(2)_$(1).sdc \
	  VIEWS_SLACKS=$(views_work)/$(3)_$(2)_$(1).slacks VIEWS_CORNER=$(1) VIEWS_MODE=$(2) \
	  $$(call views_session,$(1),views_resolve.tcl,resolve_$(3)_$(2)_$(1))

$(views_work)/$(3)_$(2)_$(1).timed $(if $(filter func-$(views_model_grade),$(2)-$(3)),$(views_stem)_$(1).lib) &: \
  $(views_dir)/$(3)_$(2)_$(1).sdc $(views_work)/$(3)_$(2)_$(1).slacks flow/views_timing.tcl
	VIEWS_SPEF=$(views_stem)_$(1).spef VIEWS_SDC=$(views_dir)/$(3)_$(2)_$(1).sdc \
	  VIEWS_SLACKS=$(views_work)/$(3)_$(2)_$(1).slacks VIEWS_CORNER=$(1) VIEWS_MODE=$(2) \
	  $(if $(filter func-$(views_model_grade),$(2)-$(3)),VIEWS_LIB=$(views_stem)_$(1).lib) \
	  $$(call views_session,$(1),views_timing.tcl,timing_$(3)_$(2)_$(1))
	@grep '^views:' $(views_work)/timing_$(3)_$(2)_$(1).log
	touch $(views_work)/$(3)_$(2)_$(1).timed
endef
$(foreach grade,$(views_grades),$(foreach corner,$(views_corners),$(foreach mode,$(views_modes),\
  $(eval $(call views_corner_mode,$(corner),$(mode),$(grade))))))

# read-back check of the views, by default the built ones
# The shift files are timed on the netlist with the kit's Liberty of each corner, as the flow reads it.
VIEWS_CHECK_LEF ?= $(views_stem).lef
VIEWS_CHECK_LIBS ?= $(foreach corner,$(views_corners),$(views_stem)_$(corner).lib)
views_cell_libs = $(shell $(ORFS_MAKE) CORNER=$(views_platform_$(1)) print-LIB_FILES 2> /dev/null | sed -n 's/^LIB_FILES: //p')
views_check = python3 scripts/check_views.py --lef $(1) --tech-lef $(views_tech_lef) --work $(views_work)/check \
  --netlist $(views_stem).v \
  $(foreach corner,$(views_corners),--lib $(corner)=$(or $(filter %_$(corner).lib,$(2)),$(views_stem)_$(corner).lib) \
    --sdc $(corner)=$(views_dir)/$(views_model_grade)_func_$(corner).sdc --spef $(corner)=$(views_stem)_$(corner).spef \
    $(foreach grade,$(views_grades),\
      --shift-sdc $(corner)=$(or $(filter %/$(grade)_shift_$(corner).sdc,$(3)),$(views_dir)/$(grade)_shift_$(corner).sdc)) \
    $(foreach library,$(call views_cell_libs,$(corner)),--cell-lib $(corner)=$(library)))

views-check: $(views_files)
	$(call views_check,$(VIEWS_CHECK_LEF),$(VIEWS_CHECK_LIBS))

# The check must fail on each of four damaged copies: a detection pin moved into the die, a Liberty pin
# that the LEF lacks, a setup time that no budget leaves room for, and shift constraints that hold scan_en
# at its port.
views_bad := $(views_work)/bad
views_check_fails = { $(call views_check,$(1),$(2),$(5)) > $(3).log 2>&1; } \
  && { echo "views check passed on $(3)"; exit 1; } \
  || { grep -q '$(4)' $(3).log && grep '$(4)' $(3).log; }

views-check-bad: $(views_files)
	@rm -rf $(views_bad) && mkdir -p $(views_bad)
	sed -e '/^  PIN det_tvalid$$/,/^  END det_tvalid$$/ s/RECT .*;/RECT  100 100 100.192 100.024 ;/' \
	  $(views_stem).lef > $(views_bad)/moved_pin.lef
	sed -e 's/^  cell ("egf") {$$/&\n    pin("spare_in") {\n      direction : input;\n      capacitance : 1;\n    }/' \
	  $(views_stem)_ss.lib > $(views_bad)/extra_pin_ss.lib
	awk '/timing_type : setup_rising/ && !done { armed = 1 } \
	  armed && /values\(/ { sub(/values\("[^"]*"/, "values(\"900,900,900,900,900,900,900,900\""); armed = 0; done = 1 } \
	  { print }' $(views_stem)_ss.lib > $(views_bad)/late_setup_ss.lib
	@$(call views_check_fails,$(views_bad)/moved_pin.lef,$(VIEWS_CHECK_LIBS),$(views_bad)/moved_pin,off their edge: 1)
	@$(call views_check_fails,$(VIEWS_CHECK_LEF),$(views_bad)/extra_pin_ss.lib,$(views_bad)/extra_pin,not in the LEF: spare_in)
	{ cat $(views_dir)/$(views_model_grade)_shift_ss.sdc; echo 'set_case_analysis 1 [get_ports {scan_en}]'; } \
	  > $(views_bad)/$(views_model_grade)_shift_ss.sdc
	@$(call views_check_fails,$(VIEWS_CHECK_LEF),$(views_bad)/late_setup_ss.lib,$(views_bad)/late_setup,FAIL ss: .* unmet)
	@$(call views_check_fails,$(VIEWS_CHECK_LEF),$(VIEWS_CHECK_LIBS),$(views_bad)/port_scan_en,FAIL ss: $(views_model_grade)_shift_ss.sdc times,$(views_bad)/$(views_model_grade)_shift_ss.sdc)
	@echo "views check failed on each damaged copy"

# copies of the abstract and the timing models for the repository
views-update: $(views_stem).lef $(foreach corner,$(views_corners),$(views_stem)_$(corner).lib)
	mkdir -p $(views_committed)
	cp $^ $(views_committed)/
