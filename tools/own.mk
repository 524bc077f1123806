# the project's own simulations, each ended after this many seconds
OWN_SIM_LIMIT_S ?= 900

# simulator run: log, top, file list, plusargs, seed, cache folder, further options
define run_timed_simulation
timeout $(OWN_SIM_LIMIT_S) $(SIM_EXE) sim $(7) --threads $(THREADS) --build-threads $(THREADS) --cache $(6) -f $(3) \
  --top $(2) --seed $(5) $(4) > $(1) 2>&1 || { status=$$?; tail -20 $(1); echo "simulator exit $$status, log $(1)"; exit 1; }
endef

# netlists run on the kit's cell models with their timing paths and checks off
NETLIST_SIM_OPTIONS := -nospecify
