# cycle behaviour against a reference revision of the RTL
CYCLES_DIR := $(abspath build)/bench_cycles
CYCLES_REFERENCE ?= b4532cc
CYCLES_RECORD := tests/cycles/egf_port_record.sv
CYCLES_BAD_PATCH := tests/patches/cycles_clear_longer.patch
CYCLES_RUNS = $(BENCH_RUNS) +test=forward

.PHONY: cycles-check cycles-check-bad

# The bench checks cycle timing only through LATENCY, the lane use and the rate of a pass with
# grid_tready held high. Every run is therefore also made on the reference's RTL, with the output ports
# recorded at each clk cycle in which one changes, and the records must be equal. The records count clk
# cycles, so one period serves both grades.
cycles_sources = $(MACRO_MODELS) '-v $(ICG_MODEL)' $(BENCH_FILES) $(CYCLES_RECORD)

# file list of a copy of the RTL: copy folder
cycles_list = sed -e 's|//.*||' -e 's|^rtl/|$(1)/rtl/|' $(1)/rtl/files.f > $(1)/bench.f \
  && printf '%s\n' $(cycles_sources) >> $(1)/bench.f

# the reference's RTL from the repository, fetched again when the name points elsewhere
$(CYCLES_DIR)/reference/revision: FORCE
	@mkdir -p $(@D)
	git rev-parse --verify '$(CYCLES_REFERENCE)^{commit}' > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(CYCLES_DIR)/reference/verilator/bench: $(CYCLES_DIR)/reference/revision $(BENCH_FILES) $(CYCLES_RECORD) $(MACRO_MODELS)
	rm -rf $(CYCLES_DIR)/reference/rtl $(CYCLES_DIR)/reference/verilator
	git archive $$(cat $<) rtl | tar -x -C $(CYCLES_DIR)/reference
	$(call cycles_list,$(CYCLES_DIR)/reference)
	$(call build_lanes_bench,$(CYCLES_DIR)/reference,$(CYCLES_DIR)/reference/bench.f)

# the tree's RTL, copied so that a change during the runs cannot mix two versions
$(CYCLES_DIR)/tree/inputs.sha256: FORCE
	$(call hash_inputs,$@,$(RTL_LIST) $(RTL_FILES) $(BENCH_FILES) $(CYCLES_RECORD) $(MACRO_MODELS) tests/cycles.mk)

$(CYCLES_DIR)/tree/verilator/bench: $(CYCLES_DIR)/tree/inputs.sha256
	rm -rf $(CYCLES_DIR)/tree/rtl $(CYCLES_DIR)/tree/verilator
	cp -r rtl $(CYCLES_DIR)/tree/rtl
	$(call cycles_list,$(CYCLES_DIR)/tree)
	$(call build_lanes_bench,$(CYCLES_DIR)/tree,$(CYCLES_DIR)/tree/bench.f)

# the reference and one other side run every run; sets failed, and differed to the runs whose records
# differ: other side's folder
define cycles_compare
failed=0; differed=""; for run in $(CYCLES_RUNS); do \
  args="$${run//\~/ }"; name=$$(echo $$args | tr -d '+' | tr ' ' ','); \
  for side in $(CYCLES_DIR)/reference $(1); do \
    log=$$side/$$name.log; \
    $$side/verilator/bench $$args +period_ns=$(BENCH_PERIOD) +port_record=$$side/$$name.record > $$log 2>&1 \
      && $(call bench_verdict,$$log) || { echo "bench FAIL $$name in $$side"; failed=1; }; \
  done; \
  if cmp -s $(CYCLES_DIR)/reference/$$name.record $(1)/$$name.record; \
  then echo "pass cycles $$name: $$(wc -l < $(1)/$$name.record) changes recorded, equal"; \
  else echo "FAIL cycles $$name: the records differ, first at"; differed="$$differed $$name"; \
    diff $(CYCLES_DIR)/reference/$$name.record $(1)/$$name.record | head -4 | cut -c1-160; fi; \
done
endef

cycles-check: $(CYCLES_DIR)/reference/verilator/bench $(CYCLES_DIR)/tree/verilator/bench
	@echo "cycles-check: reference $$(cat $(CYCLES_DIR)/reference/revision)"
	@$(call cycles_compare,$(CYCLES_DIR)/tree); \
	if [ -n "$$differed" ]; then echo "FAIL cycles-check: the cycles differ in$$differed"; exit 1; fi; \
	if [ $$failed = 1 ]; then echo "FAIL cycles-check: a bench run failed"; exit 1; fi; \
	echo "cycles-check: every run has the reference's cycles"

# The comparison must fail on a copy whose grid clear lasts one cycle longer, which the bench passes.
$(CYCLES_DIR)/bad/verilator/bench: $(CYCLES_DIR)/tree/inputs.sha256 $(CYCLES_BAD_PATCH)
	rm -rf $(CYCLES_DIR)/bad && mkdir -p $(CYCLES_DIR)/bad
	cp -r rtl $(CYCLES_DIR)/bad/rtl
	patch -p1 --batch --forward -d $(CYCLES_DIR)/bad < $(CYCLES_BAD_PATCH)
	$(call cycles_list,$(CYCLES_DIR)/bad)
	$(call build_lanes_bench,$(CYCLES_DIR)/bad,$(CYCLES_DIR)/bad/bench.f)

cycles-check-bad: $(CYCLES_DIR)/reference/verilator/bench $(CYCLES_DIR)/bad/verilator/bench
	@$(call cycles_compare,$(CYCLES_DIR)/bad); \
	if [ -z "$$differed" ]; then echo "FAIL cycles-check-bad: no record differs on the longer clear"; exit 1; fi; \
	echo "cycles-check-bad: the records differ in$$differed, as they must"
