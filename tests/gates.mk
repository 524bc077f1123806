# wrong clock gate enables: each patch must make at least one bench run fail
GATES_DIR := $(abspath build)/bench_gates
GATE_PATCHES := $(sort $(wildcard tests/patches/gate_*.patch))
GATE_NAMES := $(patsubst tests/patches/gate_%.patch,%,$(GATE_PATCHES))
GATE_RUNS = $(BENCH_RUNS) +test=forward $(FAR_RUN)
GATE_RUN_LIMIT_S := 300

.PHONY: bench-gates
.PRECIOUS: $(GATES_DIR)/%/inputs.sha256 $(GATES_DIR)/%/verilator/bench

gates_bench_sources = $(MACRO_MODELS) '-v $(ICG_MODEL)' $(BENCH_FILES)

$(GATES_DIR)/%/inputs.sha256: FORCE
	$(call hash_inputs,$@,$(RTL_LIST) $(RTL_FILES) $(BENCH_FILES) $(MACRO_MODELS) tests/patches/gate_$*.patch tests/gates.mk)

# the RTL copied and patched, then built in Verilator
$(GATES_DIR)/%/verilator/bench: $(GATES_DIR)/%/inputs.sha256
	rm -rf $(GATES_DIR)/$*/rtl $(GATES_DIR)/$*/verilator
	cp -r rtl $(GATES_DIR)/$*/rtl
	patch -p1 --batch --forward --silent -d $(GATES_DIR)/$* < tests/patches/gate_$*.patch
	sed -e 's|//.*||' -e 's|^rtl/|$(GATES_DIR)/$*/rtl/|' $(RTL_LIST) > $(GATES_DIR)/$*/bench.f
	printf '%s\n' $(gates_bench_sources) >> $(GATES_DIR)/$*/bench.f
	verilator --binary --timing -Wno-fatal -j $(THREADS) --top-module $(BENCH_TOP) -Mdir $(GATES_DIR)/$*/verilator \
	  -o bench -f $(GATES_DIR)/$*/bench.f > $(GATES_DIR)/$*/verilator.log 2>&1 \
	  || { tail -30 $(GATES_DIR)/$*/verilator.log; exit 1; }
	$(call verilator_slim,$(GATES_DIR)/$*/verilator,bench)

# Every run is made, so that the list of the runs that fail is whole. A run that fails, hangs past its
# watchdog or crashes counts as caught.
$(GATES_DIR)/%/caught: $(GATES_DIR)/%/verilator/bench $(wildcard tests/cases/*)
	@rm -f $@; caught=""; for run in $(GATE_RUNS); do \
	  args="$${run//\~/ }"; name=$$(echo $$args | tr -d '+' | tr ' ' ','); \
	  log=$(GATES_DIR)/$*/verilator_$$name.log; \
	  if timeout $(GATE_RUN_LIMIT_S) $(GATES_DIR)/$*/verilator/bench $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1 \
	    && $(call bench_verdict,$$log); then :; else caught="$$caught $$name"; fi; \
	done; \
	if [ -z "$$caught" ]; then echo "FAIL gate_$*: no run fails"; exit 1; fi; \
	echo "$$caught" > $@

# The patches are built and run GATES_JOBS at a time, each in a make of its own with its own log; a patch
# whose make left no status counts as failed.
GATES_JOBS ?= 3

bench-gates: $(GATE_PATCHES)
	@test -n "$(GATE_NAMES)" || { echo "FAIL bench-gates: no patches in tests/patches"; exit 1; }
	@mkdir -p $(GATES_DIR)
	@rm -f $(addprefix $(GATES_DIR)/,$(addsuffix .status,$(GATE_NAMES)))
	@printf '%s\n' $(GATE_NAMES) | xargs -P $(GATES_JOBS) -I @ sh -c \
	  '$(MAKE) --no-print-directory $(GATES_DIR)/@/caught > $(GATES_DIR)/@.log 2>&1; echo $$? > $(GATES_DIR)/@.status' \
	  || { echo "FAIL bench-gates: the patches could not be run"; exit 1; }
	@failed=""; for name in $(GATE_NAMES); do \
	  if [ "$$(cat $(GATES_DIR)/$$name.status 2>/dev/null)" = 0 ]; \
	  then echo "pass gate_$$name: caught by$$(cat $(GATES_DIR)/$$name/caught)"; \
	  else tail -20 $(GATES_DIR)/$$name.log; echo "FAIL gate_$$name"; failed="$$failed $$name"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL bench-gates:$$failed"; exit 1; fi; \
	echo "bench-gates: every one of $(words $(GATE_NAMES)) wrong enables was caught"
