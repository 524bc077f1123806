# the bench under the split file list, and the stream timing check on a late skid buffer
BENCH_SPLIT_DIR := $(abspath build)/bench_split
BENCH_SPLIT_LIST := rtl/split/files.f
STREAM_DIR := $(abspath build)/bench_stream
STREAM_PATCH := tests/patches/stream_skid_late.patch
STREAM_MESSAGE := of the pass not presented in cycle
STREAM_RUNS = $(BENCH_RUNS) +test=forward $(FAR_RUN)

.PHONY: bench-split bench-stream-check

# every run of design.json at both periods, in Verilator and in the simulator, on the bank wrapper of two
# 256x128 macros
bench-split:
	$(MAKE) --no-print-directory bench RTL_LIST=$(BENCH_SPLIT_LIST) BENCH_DIR=$(BENCH_SPLIT_DIR)

$(STREAM_DIR)/inputs.sha256: FORCE
	$(call hash_inputs,$@,$(RTL_LIST) $(RTL_FILES) $(BENCH_FILES) $(MACRO_MODELS) $(STREAM_PATCH) tests/bench_checks.mk)

$(STREAM_DIR)/late/verilator/bench: $(STREAM_DIR)/inputs.sha256
	rm -rf $(STREAM_DIR)/late && mkdir -p $(STREAM_DIR)/late
	cp -r rtl $(STREAM_DIR)/late/rtl
	patch -p1 --batch --forward -d $(STREAM_DIR)/late < $(STREAM_PATCH)
	sed -e 's|//.*||' -e 's|^rtl/|$(STREAM_DIR)/late/rtl/|' $(RTL_LIST) > $(STREAM_DIR)/late/bench.f
	printf '%s\n' $(MACRO_MODELS) '-v $(ICG_MODEL)' $(BENCH_FILES) >> $(STREAM_DIR)/late/bench.f
	$(call build_lanes_bench,$(STREAM_DIR)/late,$(STREAM_DIR)/late/bench.f)

# Every run is made, so that the list of the runs that catch the copy is whole. Only a run that fails with
# the stream timing check's message counts.
bench-stream-check: $(STREAM_DIR)/late/verilator/bench
	@caught=""; for run in $(STREAM_RUNS); do \
	  $(call lanes_run,$(STREAM_DIR)/late,$(STREAM_DIR)/late,$(BENCH_PERIOD)); \
	  if grep -q 'BENCH FAIL' $$log && grep -q '$(STREAM_MESSAGE)' $$log; then caught="$$caught $$name"; \
	    echo "caught $$name: $$(grep -m 1 '$(STREAM_MESSAGE)' $$log)"; \
	  elif $(call bench_verdict,$$log); then echo "passed $$name"; \
	  else echo "FAIL bench-stream-check: $$name failed without the stream timing message, log $$log"; exit 1; fi; \
	done; \
	if [ -z "$$caught" ]; then echo "FAIL bench-stream-check: no run catches the late skid buffer"; exit 1; fi; \
	echo "bench-stream-check: the late skid buffer is caught by$$caught"
