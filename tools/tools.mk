# team tools, with thread counts pinned for a shared machine
THREADS ?= 4

# the flow scripts where this machine keeps them, unless the environment names them
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

SYNTH_EXE := gatesyn
SIM_EXE := poppy
EQUIV_EXE := eqcheck
export OPENROAD_EXE := $(or $(shell command -v laypnr),laypnr)
export NUM_CORES := $(THREADS)

# the layout flow on laypnr, driven by OpenROAD-flow-scripts
ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(layout_work) OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(THREADS)

# slow corner libraries: LVT first, since the first sets the units, then SLVT, then the RVT register
# library for the clock gate cell that the RTL instantiates, and the macros last
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
asap7_ss_libs = $(foreach group,SEQ_$(1)_SS_nldm_220123.lib INVBUF_$(1)_SS_nldm_220122.lib.gz \
  SIMPLE_$(1)_SS_nldm_211120.lib.gz AO_$(1)_SS_nldm_211120.lib.gz OA_$(1)_SS_nldm_211120.lib.gz,$(ASAP7_LIB_DIR)/asap7sc7p5t_$(group))
SYNTH_CELL_LIBS := $(call asap7_ss_libs,LVT) $(call asap7_ss_libs,SLVT) $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
SYNTH_MACRO_LIBS := $(ASAP7_LIB_DIR)/fakeram_256x128.lib $(ASAP7_LIB_DIR)/fakeram7_256x256.lib

# synthesis: output folder, file list, constraints
define run_synthesis
$(SYNTH_EXE) tools/synth.tcl $(1) $(2) $(3) $(THREADS) $(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS) > $(1)/synth.log 2>&1 \
  || { tail -40 $(1)/synth.log; exit 1; }
grep -E '^(Error|Warning|Note: \[FLOW-04[02])' $(1)/synth.log || true
endef

# synthesis of a block of logic that an ECO adds: output folder, top, source, constraints
define run_change_synthesis
$(SYNTH_EXE) tools/synth_change.tcl $(1) $(2) $(3) $(4) $(THREADS) $(SYNTH_CELL_LIBS) > $(1)/synth.log 2>&1 \
  || { tail -40 $(1)/synth.log; exit 1; }
grep -E '^(Error|Warning|Note: \[FLOW-04[02])' $(1)/synth.log || true
endef

# simulator run of the testbench: log, top, file list, plusargs, seed, cache folder
define run_simulation
$(SIM_EXE) sim --threads $(THREADS) --build-threads $(THREADS) --cache $(6) -f $(3) --top $(2) --seed $(5) $(4) \
  > $(1) 2>&1 || { tail -40 $(1); exit 1; }
endef

# equivalence of a netlist with the RTL: work folder, netlist, file list, stages folder
# The layout's repair also uses RVT cells, so the checker reads all three flavors.
# The checker refuses links on its paths and inputs in its own folder, so it runs in the real folder with
# copies of its inputs one level below.
comma := ,
empty :=
space := $(empty) $(empty)
EQUIV_LIBS := $(call asap7_ss_libs,LVT) $(call asap7_ss_libs,SLVT) $(call asap7_ss_libs,RVT) $(SYNTH_MACRO_LIBS)
equiv_lib_list = $(subst $(space),$(comma)$(space),$(foreach lib,$(EQUIV_LIBS),'in/lib/$(notdir $(lib:.gz=))'))
define run_equivalence
rm -rf $(1) && mkdir -p $(1)/in/lib
@for lib in $(EQUIV_LIBS); do name=$$(basename $$lib .gz); \
  case $$lib in *.gz) gzip -dc $$lib > $(1)/in/lib/$$name ;; *) cp $$lib $(1)/in/lib/$$name ;; esac; done
@$(SYNTH_EXE) ref --top egf $(foreach lib,$(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS),--lib $(lib)) --remove-port scan_out \
  --findings $(1)/in/findings.txt -o $(1)/in/ref.v -f $(3) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
python3 tools/drop_ports.py scan_out < $(2) > $(1)/in/net.v
cp -r $(4) $(1)/in/stages
@sed -e "s|@LIBS@|$(equiv_lib_list)|" -e "s|@THREADS@|$(THREADS)|" tools/equivalence.yaml > $(1)/job.yaml
cd $(1) && { $(EQUIV_EXE) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; rm -rf in/lib; exit $$status; }
endef

# equivalence of a netlist with register copies and the netlist that they were made from: work folder,
# netlist before the copies, netlist with them
# A copy of a register without a reset can power up apart from its original, so the netlist with the
# copies runs one tick of each clock alone before the comparison starts. Each copy then holds its
# original's value, since both load the same data net.
define run_copy_equivalence
rm -rf $(1) && mkdir -p $(1)/in/lib
@for lib in $(EQUIV_LIBS); do name=$$(basename $$lib .gz); \
  case $$lib in *.gz) gzip -dc $$lib > $(1)/in/lib/$$name ;; *) cp $$lib $(1)/in/lib/$$name ;; esac; done
cp $(2) $(1)/in/before.v
cp $(3) $(1)/in/copies.v
@sed -e "s|@LIBS@|$(equiv_lib_list)|" -e "s|@THREADS@|$(THREADS)|" tools/copies.yaml > $(1)/job.yaml
cd $(1) && { $(EQUIV_EXE) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; rm -rf in/lib; exit $$status; }
endef
