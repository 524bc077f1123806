# testbench at four lanes, from a copy of the package, and the bank schedule check on a broken schedule
LANES4_DIR := $(abspath build)/bench_lanes4
SCHEDULE_DIR := $(abspath build)/bench_schedule
SCHEDULE_CHECK := tb/egf_bank_schedule.sv
SCHEDULE_PATCH := tests/patches/broken_schedule.patch
SCHEDULE_MESSAGE := read while its write is outstanding

.PHONY: bench-lanes4 bench-schedule-check

# The schedule check is bound into the grid macros, so it stays out of design.json's bench, which must
# drive the block only at its ports, and is added here.
lanes_bench_sources = $(MACRO_MODELS) '-v $(ICG_MODEL)' $(BENCH_FILES) $(SCHEDULE_CHECK)

# Verilator build of the bench: folder, file list
define build_lanes_bench
verilator --binary --timing -Wno-fatal -j $(THREADS) --top-module $(BENCH_TOP) -Mdir $(1)/verilator -o bench \
  -f $(2) > $(1)/verilator.log 2>&1 || { tail -30 $(1)/verilator.log; exit 1; }
$(call verilator_slim,$(1)/verilator,bench)
endef

# one run in Verilator of the plusargs in run, with ~ for spaces: build folder, log folder, period; sets
# name, args and log
define lanes_run
args="$${run//\~/ }"; name=$$(echo $$args | tr -d '+' | tr ' ' ','); args="$$args +period_ns=$(3)"; \
mkdir -p $(2); log=$(2)/verilator_$$name.log; $(1)/verilator/bench $$args > $$log 2>&1
endef

# four lanes
$(LANES4_DIR)/inputs.sha256: FORCE
	$(call hash_inputs,$@,$(BENCH_DESIGNS) $(RTL_LIST) $(RTL_FILES) $(BENCH_FILES) $(SCHEDULE_CHECK) $(MACRO_MODELS) tests/lanes.mk)

$(LANES4_DIR)/bench.f: $(LANES4_DIR)/inputs.sha256
	sed -e 's/parameter int LANES = 8;/parameter int LANES = 4;/' rtl/egf_pkg.sv > $(LANES4_DIR)/egf_pkg.sv
	grep -q 'parameter int LANES = 4;' $(LANES4_DIR)/egf_pkg.sv
	sed -e 's|//.*||' -e 's|^rtl/egf_pkg.sv|$(LANES4_DIR)/egf_pkg.sv|' $(RTL_LIST) > $@.new
	grep -q '^$(LANES4_DIR)/egf_pkg.sv' $@.new
	printf '%s\n' $(lanes_bench_sources) >> $@.new
	mv $@.new $@

$(LANES4_DIR)/verilator/bench: $(LANES4_DIR)/bench.f
	$(call build_lanes_bench,$(LANES4_DIR),$<)

# every run at the period of each grade, with the logs of a period in a folder of its own
bench-lanes4: $(LANES4_DIR)/verilator/bench
	@failed=0; for period in $(BENCH_PERIODS); do folder=$(LANES4_DIR)/$${period}ns; \
	  for run in $(BENCH_RUNS) +test=forward $(FAR_RUN); do \
	    if $(call lanes_run,$(LANES4_DIR),$$folder,$$period) && $(call bench_verdict,$$log); \
	    then echo "pass verilator lanes=4 $$period ns $$name"; else echo "FAIL verilator lanes=4 $$period ns $$name"; failed=1; fi; \
	    log=$$folder/simulator_$$name.log; \
	    if ( $(call run_simulation,$$log,$(BENCH_TOP),$(LANES4_DIR)/bench.f,$$args,1,$(LANES4_DIR)/simulator_cache) ) \
	      && $(call bench_verdict,$$log); \
	    then echo "pass simulator lanes=4 $$period ns $$name"; else echo "FAIL simulator lanes=4 $$period ns $$name"; failed=1; fi; \
	  done; \
	  grep -H -e '^FIGURE' -e '^epoch figures' $$folder/verilator_test=workload.log || failed=1; \
	done; exit $$failed

# schedule check under each file list: quiet on the frozen RTL, and required to fire on a copy with the broken
# schedule, with one checker in each of the four banks
SCHEDULE_LISTS := rtl/files.f rtl/split/files.f
SCHEDULE_BANKS := 4
schedule_sources = $(foreach list,$(SCHEDULE_LISTS),$(list) $(shell sed -e 's|//.*||' $(list) 2>/dev/null))

$(SCHEDULE_DIR)/inputs.sha256: FORCE
	$(call hash_inputs,$@,$(schedule_sources) $(BENCH_FILES) $(SCHEDULE_CHECK) $(SCHEDULE_PATCH) $(MACRO_MODELS) tests/lanes.mk)

# frozen and broken builds: folder, file list
define schedule_frozen
rm -rf $(1) && mkdir -p $(1)
sed -e 's|//.*||' $(2) > $(1)/bench.f
printf '%s\n' $(lanes_bench_sources) >> $(1)/bench.f
$(call build_lanes_bench,$(1),$(1)/bench.f)
endef

define schedule_broken
rm -rf $(1) && mkdir -p $(1)
cp -r rtl $(1)/rtl
patch -p1 --batch --forward -d $(1) < $(SCHEDULE_PATCH)
sed -e 's|//.*||' -e 's|^rtl/|$(1)/rtl/|' $(2) > $(1)/bench.f
printf '%s\n' $(lanes_bench_sources) >> $(1)/bench.f
$(call build_lanes_bench,$(1),$(1)/bench.f)
endef

$(SCHEDULE_DIR)/frozen/verilator/bench: $(SCHEDULE_DIR)/inputs.sha256
	$(call schedule_frozen,$(SCHEDULE_DIR)/frozen,rtl/files.f)

$(SCHEDULE_DIR)/broken/verilator/bench: $(SCHEDULE_DIR)/inputs.sha256
	$(call schedule_broken,$(SCHEDULE_DIR)/broken,rtl/files.f)

$(SCHEDULE_DIR)/frozen_split/verilator/bench: $(SCHEDULE_DIR)/inputs.sha256
	$(call schedule_frozen,$(SCHEDULE_DIR)/frozen_split,rtl/split/files.f)

$(SCHEDULE_DIR)/broken_split/verilator/bench: $(SCHEDULE_DIR)/inputs.sha256
	$(call schedule_broken,$(SCHEDULE_DIR)/broken_split,rtl/split/files.f)

# a run counts only with one checker line for each bank: log
schedule_bound = [ "$$(grep -c '^bank schedule check in ' $(1))" = $(SCHEDULE_BANKS) ]

bench-schedule-check: $(foreach build,frozen broken frozen_split broken_split,$(SCHEDULE_DIR)/$(build)/verilator/bench)
	@failed=0; for list in $(SCHEDULE_LISTS); do \
	  case $$list in rtl/files.f) tag="";; *) tag=_$$(basename $$(dirname $$list));; esac; \
	  frozen=$(SCHEDULE_DIR)/frozen$$tag; broken=$(SCHEDULE_DIR)/broken$$tag; \
	  for run in $(BENCH_RUNS) +test=forward $(FAR_RUN); do \
	    if $(call lanes_run,$$frozen,$$frozen,$(BENCH_PERIOD)) && $(call bench_verdict,$$log) && $(call schedule_bound,$$log); \
	    then echo "pass frozen schedule $$list $$name"; else echo "FAIL frozen schedule $$list $$name"; failed=1; fi; \
	  done; \
	  run=+test=forward; $(call lanes_run,$$broken,$$broken,$(BENCH_PERIOD)); \
	  if grep -q 'BENCH FAIL' $$log && grep -q '$(SCHEDULE_MESSAGE)' $$log && $(call schedule_bound,$$log); \
	  then echo "pass broken schedule $$list $$name: the schedule check fired"; \
	    grep -m 1 '$(SCHEDULE_MESSAGE)' $$log; grep 'errors in run' $$log; \
	  else echo "FAIL broken schedule $$list $$name: the schedule check did not fire, or is not bound in $(SCHEDULE_BANKS) banks"; failed=1; fi; \
	done; exit $$failed
