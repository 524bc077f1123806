# cycle behaviour against a reference revision of the RTL
CYCLES_DIR := $(abspath build)/bench_cycles
CYCLES_REFERENCE ?= a7a99f0
CYCLES_RECORDS ?= tests/cycles/reference
CYCLES_MANIFEST = $(CYCLES_RECORDS)/manifest.txt
CYCLES_RECORD := tests/cycles/egf_port_record.sv
CYCLES_BAD_PATCH := tests/patches/cycles_clear_longer.patch
CYCLES_RUNS = $(BENCH_RUNS) +test=forward $(FAR_RUN)
CYCLES_CASES = $(sort $(wildcard tests/cases/*.cmd tests/cases/*.grid))

.PHONY: cycles-check cycles-check-bad cycles-records cycles-records-check

# The bench checks cycle timing only through LATENCY, the lane use and the rate of a pass with
# grid_tready held high. Every run therefore records the output ports at each clk cycle in which one
# changes, and the records must equal those of the reference's RTL. The reference's records are
# committed, compressed, in CYCLES_RECORDS, so that the check needs no history. The records count clk
# cycles, so one period serves both grades.
cycles_sources = $(MACRO_MODELS) '-v $(ICG_MODEL)' $(BENCH_FILES) $(CYCLES_RECORD)

# file list of a copy of the RTL: copy folder
cycles_list = sed -e 's|//.*||' -e 's|^rtl/|$(1)/rtl/|' $(1)/rtl/files.f > $(1)/bench.f \
  && printf '%s\n' $(cycles_sources) >> $(1)/bench.f

# file name of a run's record, from run with ~ for spaces; sets name
cycles_name = args="$${run//\~/ }"; name=$$(echo $$args | tr -d '+' | tr ' ' ',').record

# every run on one copy, with a record and a log each; sets failed: copy folder
define cycles_run
failed=0; for run in $(CYCLES_RUNS); do \
  $(cycles_name); log=$(1)/$${name%.record}.log; rm -f $(1)/$$name $$log; \
  $(1)/verilator/bench $$args +period_ns=$(BENCH_PERIOD) +port_record=$(1)/$$name > $$log 2>&1 \
    && $(call bench_verdict,$$log) || { echo "bench FAIL $${name%.record} in $(1)"; failed=1; }; \
done
endef

# The manifest's input lines name the bench files that the records were made with, so that a failing
# comparison can tell a changed bench from changed cycles.
cycles_inputs = for file in $(BENCH_FILES) $(CYCLES_RECORD) $(MACRO_MODELS); do \
  echo "input $$file $$(sha256sum < $$file | cut -c1-64)"; done; \
  echo "input tests/cases $$(sha256sum $(CYCLES_CASES) | sha256sum | cut -c1-64)"

# the records of one copy against the committed ones; sets broken when a committed record is missing,
# unreadable or not the one that the manifest lists, and differed to the runs whose records differ: copy
# folder, runs if not all
define cycles_compare
broken=0; differed=""; runs="$(or $(2),$(CYCLES_RUNS))"; \
if [ ! -f $(CYCLES_MANIFEST) ]; then echo "FAIL cycles: $(CYCLES_MANIFEST) is missing"; broken=1; runs=""; else \
  expected=$$(git rev-parse -q --verify '$(CYCLES_REFERENCE)^{commit}' 2>/dev/null || echo '$(CYCLES_REFERENCE)'); \
  revision=$$(sed -n 's/^revision //p' $(CYCLES_MANIFEST)); \
  case "$$revision" in "$$expected"?*|"$$expected") ;; \
    *) echo "FAIL cycles: the records in $(CYCLES_RECORDS) are of '$$revision', not of $(CYCLES_REFERENCE)"; broken=1;; esac; \
  listed=$$(grep -c '^record ' $(CYCLES_MANIFEST)); \
  if [ "$$listed" != $(words $(CYCLES_RUNS)) ] || [ $$(ls $(CYCLES_RECORDS) | grep -c '\.record\.gz$$') != $(words $(CYCLES_RUNS)) ]; \
  then echo "FAIL cycles: $(CYCLES_RECORDS) does not hold one record for each of the $(words $(CYCLES_RUNS)) runs"; broken=1; fi; \
fi; \
for run in $$runs; do \
  $(cycles_name); reference=$(1)/$${name%.record}.reference; \
  if ! gzip -dc $(CYCLES_RECORDS)/$$name.gz > $$reference; \
  then echo "FAIL cycles $${name%.record}: $(CYCLES_RECORDS)/$$name.gz cannot be read"; broken=1; continue; fi; \
  if ! grep -qxF "record $$name $$(sha256sum < $$reference | cut -c1-64) $$(wc -l < $$reference)" $(CYCLES_MANIFEST); \
  then echo "FAIL cycles $${name%.record}: $(CYCLES_RECORDS)/$$name.gz is not the record that the manifest lists"; broken=1; continue; fi; \
  if cmp -s $$reference $(1)/$$name; \
  then echo "pass cycles $${name%.record}: $$(wc -l < $$reference) changes recorded, equal"; \
  else echo "FAIL cycles $${name%.record}: the records differ, first at"; differed="$$differed $${name%.record}"; \
    diff $$reference $(1)/$$name | head -4 | cut -c1-160; fi; \
done; \
if [ -n "$$differed" ] && ! diff -q <(grep '^input ' $(CYCLES_MANIFEST)) <($(cycles_inputs)) > /dev/null; \
then echo "note: the bench inputs differ from those in $(CYCLES_MANIFEST), so the records may need make cycles-records"; fi
endef

# tree's RTL, copied so that a change during the runs cannot mix two versions
$(CYCLES_DIR)/tree/inputs.sha256: FORCE
	$(call hash_inputs,$@,$(RTL_LIST) $(RTL_FILES) $(BENCH_FILES) $(CYCLES_RECORD) $(MACRO_MODELS) tests/cycles.mk)

$(CYCLES_DIR)/tree/verilator/bench: $(CYCLES_DIR)/tree/inputs.sha256
	rm -rf $(CYCLES_DIR)/tree/rtl $(CYCLES_DIR)/tree/verilator
	cp -r rtl $(CYCLES_DIR)/tree/rtl
	$(call cycles_list,$(CYCLES_DIR)/tree)
	$(call build_lanes_bench,$(CYCLES_DIR)/tree,$(CYCLES_DIR)/tree/bench.f)

cycles-check: $(CYCLES_DIR)/tree/verilator/bench
	@echo "cycles-check: records of $$(sed -n 's/^revision //p' $(CYCLES_MANIFEST) 2>/dev/null) in $(CYCLES_RECORDS)"
	@$(call cycles_run,$(CYCLES_DIR)/tree); \
	$(call cycles_compare,$(CYCLES_DIR)/tree); \
	if [ $$broken = 1 ]; then echo "FAIL cycles-check: the committed records cannot be used"; exit 1; fi; \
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

cycles-check-bad: $(CYCLES_DIR)/bad/verilator/bench
	@$(call cycles_run,$(CYCLES_DIR)/bad); \
	$(call cycles_compare,$(CYCLES_DIR)/bad); \
	if [ $$broken = 1 ]; then echo "FAIL cycles-check-bad: the committed records cannot be used"; exit 1; fi; \
	if [ -z "$$differed" ]; then echo "FAIL cycles-check-bad: no record differs on the longer clear"; exit 1; fi; \
	echo "cycles-check-bad: the records differ in$$differed, as they must"

# The same runs on a routed netlist, by default the layout's final one, in Verilator as the records were
# made. The four-state simulator cannot serve here, because it shows the SRAM models' undefined read data and
# the registers before reset as unknown where Verilator shows zeros.
CYCLES_NETLIST ?= $(eco_results)/6_final.v
CYCLES_NETLIST_DIR ?= $(CYCLES_DIR)/netlist$(layout_tag)
CYCLES_NETLIST_BAD_DIR = $(CYCLES_DIR)/netlist$(layout_tag)_bad

# every run, as on the RTL
CYCLES_NETLIST_RUNS ?= $(CYCLES_RUNS)

.PHONY: cycles-check-netlist cycles-check-netlist-bad

# Verilator updates the kit's register tables at once, in an order of its own, so that behind the zero-delay
# clock tree a register can take the new value of another one clocked at the same edge. Copies of the
# register models store with a nonblocking assignment instead, as the RTL does. Each register starts at zero
# like the RTL's, so a table that holds the inverted output starts at one.
$(CYCLES_NETLIST_DIR)/cells/models.f: tests/cycles.mk | $(OWN_DIR)/cells/models.f
	rm -rf $(@D) && mkdir -p $(@D)
	printf '%s\n' 'module cycles_register #(parameter START = 0) (output reg q, input notifier, input clock,' \
	  '  input data, input check);' '  initial q = START;' '  always @(posedge clock)' '    q <= data;' \
	  'endmodule' > $(@D)/register.v
	@while read -r option model; do case $$model in \
	  *_SEQ_*) copy=$(@D)/$${model##*/}; \
	    sed -E -e 's/^(\s*)altos_dff \((int_fwire_IQN),/\1cycles_register #(1) register (\2,/' \
	      -e 's/^(\s*)altos_dff \((int_fwire_IQ),/\1cycles_register #(0) register (\2,/' $$model > $$copy || exit 1; \
	    if grep -qE '^\s*altos_dff \(' $$copy || ! grep -q 'cycles_register' $$copy; \
	    then echo "FAIL cycles-check-netlist: not every register of $$model is replaced"; exit 1; fi; \
	    echo "-v $$copy" >> $@.new;; \
	  *) echo "$$option $$model" >> $@.new;; \
	esac; done < $|
	echo "-v $(@D)/register.v" >> $@.new
	mv $@.new $@

$(CYCLES_NETLIST_DIR)/inputs.sha256: FORCE
	@test -f $(CYCLES_NETLIST) || { echo "FAIL cycles-check-netlist: no $(CYCLES_NETLIST)"; exit 1; }
	$(call hash_inputs,$@,$(CYCLES_NETLIST) rtl/egf_pkg.sv $(BENCH_FILES) $(CYCLES_RECORD) $(MACRO_MODELS) tests/cycles.mk)

$(CYCLES_NETLIST_DIR)/verilator/bench: $(CYCLES_NETLIST_DIR)/inputs.sha256 $(CYCLES_NETLIST_DIR)/cells/models.f
	rm -rf $(@D)
	printf '%s\n' rtl/egf_pkg.sv $(CYCLES_NETLIST) $(MACRO_MODELS) > $(CYCLES_NETLIST_DIR)/bench.f
	cat $(CYCLES_NETLIST_DIR)/cells/models.f >> $(CYCLES_NETLIST_DIR)/bench.f
	printf '%s\n' $(BENCH_FILES) $(CYCLES_RECORD) >> $(CYCLES_NETLIST_DIR)/bench.f
	$(call build_lanes_bench,$(CYCLES_NETLIST_DIR),$(CYCLES_NETLIST_DIR)/bench.f)

# runs of a list side by side, THREADS at a time, each with a record, a log and an exit status; sets failed:
# copy folder, runs
define cycles_run_parallel
for run in $(2); do \
  $(cycles_name); log=$(1)/$${name%.record}.log; rm -f $(1)/$$name $$log $$log.status; \
  { $(1)/verilator/bench $$args +period_ns=$(BENCH_PERIOD) +port_record=$(1)/$$name > $$log 2>&1; echo $$? > $$log.status; } & \
  while [ $$(jobs -rp | wc -l) -ge $(THREADS) ]; do wait -n; done; \
done; wait; \
failed=0; for run in $(2); do \
  $(cycles_name); log=$(1)/$${name%.record}.log; \
  [ "$$(cat $$log.status 2>/dev/null)" = 0 ] && $(call bench_verdict,$$log) \
    || { echo "bench FAIL $${name%.record} in $(1)"; failed=1; }; \
done
endef

cycles-check-netlist: $(CYCLES_NETLIST_DIR)/verilator/bench
	@echo "cycles-check-netlist: $(CYCLES_NETLIST) against the records of $$(sed -n 's/^revision //p' $(CYCLES_MANIFEST) 2>/dev/null)"
	@start=$$SECONDS; $(call cycles_run_parallel,$(CYCLES_NETLIST_DIR),$(CYCLES_NETLIST_RUNS)); \
	echo "cycles-check-netlist: $(words $(CYCLES_NETLIST_RUNS)) runs in $$((SECONDS - start)) s, $(THREADS) at a time"; \
	$(call cycles_compare,$(CYCLES_NETLIST_DIR),$(CYCLES_NETLIST_RUNS)); \
	if [ $$broken = 1 ]; then echo "FAIL cycles-check-netlist: the committed records cannot be used"; exit 1; fi; \
	if [ -n "$$differed" ]; then echo "FAIL cycles-check-netlist: the cycles differ in$$differed"; exit 1; fi; \
	if [ $$failed = 1 ]; then echo "FAIL cycles-check-netlist: a bench run failed"; exit 1; fi; \
	echo "cycles-check-netlist: every run has the reference's cycles"

# The comparison must fail on a copy of the netlist whose first scan output is gated with an OR instead of an
# AND, so that it shows the last register of its chain in functional runs. The bench ignores scan outputs.
cycles-check-netlist-bad:
	@test -f $(CYCLES_NETLIST) || { echo "FAIL cycles-check-netlist-bad: no $(CYCLES_NETLIST)"; exit 1; }
	mkdir -p $(CYCLES_NETLIST_BAD_DIR)
	sed -e 's/^ AND2x2_ASAP7_75t_\([A-Z]*\) scan_out_gate_0 / OR2x2_ASAP7_75t_\1 scan_out_gate_0 /' $(CYCLES_NETLIST) \
	  > $(CYCLES_NETLIST_BAD_DIR)/netlist.v
	@! cmp -s $(CYCLES_NETLIST) $(CYCLES_NETLIST_BAD_DIR)/netlist.v \
	  || { echo "FAIL cycles-check-netlist-bad: $(CYCLES_NETLIST) has no AND gate scan_out_gate_0"; exit 1; }
	@log=$(CYCLES_NETLIST_BAD_DIR)/check.log; \
	$(MAKE) --no-print-directory cycles-check-netlist CYCLES_NETLIST=$(CYCLES_NETLIST_BAD_DIR)/netlist.v \
	  CYCLES_NETLIST_DIR=$(CYCLES_NETLIST_BAD_DIR) CYCLES_NETLIST_RUNS=+test=forward > $$log 2>&1; \
	sed -n '/^cycles-check-netlist: .* against /,$$p' $$log | grep -v '^make'; \
	if ! grep -q '^FAIL cycles-check-netlist: the cycles differ in test=forward$$' $$log; \
	then echo "FAIL cycles-check-netlist-bad: the records of the gated copy do not differ, log $$log"; exit 1; fi; \
	echo "cycles-check-netlist-bad: the records differ on the scan output, as they must"

# The records are written from the reference's RTL in the repository's history, fetched again when the
# name points elsewhere. gzip -n leaves the name and date out, so equal records compress to equal files.
$(CYCLES_DIR)/reference/revision: FORCE
	@mkdir -p $(@D)
	git rev-parse --verify '$(CYCLES_REFERENCE)^{commit}' > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(CYCLES_DIR)/reference/verilator/bench: $(CYCLES_DIR)/reference/revision $(BENCH_FILES) $(CYCLES_RECORD) $(MACRO_MODELS)
	rm -rf $(CYCLES_DIR)/reference/rtl $(CYCLES_DIR)/reference/verilator
	git archive $$(cat $<) rtl | tar -x -C $(CYCLES_DIR)/reference
	$(call cycles_list,$(CYCLES_DIR)/reference)
	$(call build_lanes_bench,$(CYCLES_DIR)/reference,$(CYCLES_DIR)/reference/bench.f)

$(CYCLES_DIR)/generated/manifest.txt: $(CYCLES_DIR)/reference/verilator/bench FORCE
	@$(call cycles_run,$(CYCLES_DIR)/reference); \
	if [ $$failed = 1 ]; then echo "FAIL cycles-records: a bench run failed on the reference"; exit 1; fi
	rm -rf $(@D) && mkdir -p $(@D)
	@{ echo "# generated by make cycles-records, with the NAME.gz records beside it, from the RTL of the revision below"; \
	  echo "# a record line gives the sha256 and line count of NAME, the uncompressed record"; \
	  echo "revision $$(cat $(CYCLES_DIR)/reference/revision)"; \
	  for run in $(CYCLES_RUNS); do \
	    $(cycles_name); gzip -n -c $(CYCLES_DIR)/reference/$$name > $(@D)/$$name.gz; \
	    echo "record $$name $$(sha256sum < $(CYCLES_DIR)/reference/$$name | cut -c1-64) $$(wc -l < $(CYCLES_DIR)/reference/$$name)"; \
	  done; \
	  $(cycles_inputs); } > $@.new
	@mv $@.new $@

cycles-records: $(CYCLES_DIR)/generated/manifest.txt
	mkdir -p $(CYCLES_RECORDS)
	rm -f $(CYCLES_RECORDS)/*.record.gz $(CYCLES_MANIFEST)
	cp $(<D)/* $(CYCLES_RECORDS)/
	@echo "cycles-records: $(CYCLES_RECORDS) holds $(words $(CYCLES_RUNS)) records of $$(cat $(CYCLES_DIR)/reference/revision), $$(du -cb $(CYCLES_RECORDS)/*.gz | tail -1 | cut -f1) bytes"

# The committed records must be what the generator writes now. The compressed files are compared by
# their content, so that another gzip build cannot fail the check.
cycles-records-check: $(CYCLES_DIR)/generated/manifest.txt
	@failed=0; \
	diff $< $(CYCLES_MANIFEST) || { echo "FAIL cycles-records-check: $(CYCLES_MANIFEST) is not what make cycles-records writes"; failed=1; }; \
	diff <(ls $(<D)) <(ls $(CYCLES_RECORDS)) || { echo "FAIL cycles-records-check: $(CYCLES_RECORDS) holds other files"; failed=1; }; \
	for file in $(<D)/*.gz; do \
	  cmp <(gzip -dc $$file) <(gzip -dc $(CYCLES_RECORDS)/$${file##*/}) \
	    || { echo "FAIL cycles-records-check: $(CYCLES_RECORDS)/$${file##*/} differs"; failed=1; }; \
	done; \
	[ $$failed = 0 ] || exit 1; \
	echo "cycles-records-check: $(CYCLES_RECORDS) holds what make cycles-records writes from $$(cat $(CYCLES_DIR)/reference/revision)"
