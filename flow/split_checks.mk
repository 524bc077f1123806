# The floorplan check of the split layout must fail on copies of its placed DEF: with one signal pin a
# track off the abstract, and with its bank halves out of their plan.
SPLIT_DEF ?= $(abspath $(layout_dir)/../build/flow_split)/results/asap7/egf/base/3_place.def
split_check_work ?= $(abspath $(layout_dir)/../build/split_checks)

.PHONY: layout-check-pins-bad layout-check-plan-bad

# cfg_araddr[0], an M4 pin on the west edge, one M4 track (48 nm) north
layout-check-pins-bad:
	@mkdir -p $(split_check_work)
	@test -f $(SPLIT_DEF) || { echo "no placed DEF of the split at $(SPLIT_DEF)"; exit 1; }
	awk '/^PINS / { pins = 1 } /^END PINS/ { pins = 0 } pins && $$1 == "-" { name = $$2 } \
	  pins && name == "cfg_araddr[0]" && $$2 ~ /^(PLACED|FIXED)$$/ { $$5 += 48 } { print }' \
	  $(SPLIT_DEF) > $(split_check_work)/pin_moved.def
	@! cmp -s $(SPLIT_DEF) $(split_check_work)/pin_moved.def || { echo "the copy has no pin moved"; exit 1; }
	@if $(call layout_check,egf_split,$(split_check_work)/pin_moved.def) > $(split_check_work)/pin_moved.log; then \
	  echo "floorplan check passed with a pin off the abstract"; exit 1; fi
	@grep '^FAIL  .* signal pins at the place, layer and size of .* first cfg_araddr\[0\] at M4 ' \
	  $(split_check_work)/pin_moved.log || { echo "floorplan check failed for another cause"; exit 1; }

# the halves of bank 1 in each other's orientation, and bank 2's hi half 1.08 um into its channel
layout-check-plan-bad:
	@mkdir -p $(split_check_work)
	@test -f $(SPLIT_DEF) || { echo "no placed DEF of the split at $(SPLIT_DEF)"; exit 1; }
	sed -e 's/^\( *- u_grid\.u_bank1\.u_ram_lo fakeram_256x128 + [A-Z]* ( -*[0-9]* -*[0-9]* )\) FN ;/\1 N ;/' \
	  -e 's/^\( *- u_grid\.u_bank1\.u_ram_hi fakeram_256x128 + [A-Z]* ( -*[0-9]* -*[0-9]* )\) N ;/\1 FN ;/' \
	  $(SPLIT_DEF) > $(split_check_work)/halves_swapped.def
	@! cmp -s $(SPLIT_DEF) $(split_check_work)/halves_swapped.def || { echo "the copy has no half turned"; exit 1; }
	@if $(call layout_check,egf_split,$(split_check_work)/halves_swapped.def) > $(split_check_work)/halves_swapped.log; then \
	  echo "floorplan check passed with bank 1's halves swapped in orientation"; exit 1; fi
	@grep '^FAIL  bank 1 lo orientation N, planned FN' $(split_check_work)/halves_swapped.log \
	  && grep '^FAIL  bank 1 hi orientation FN, planned N' $(split_check_work)/halves_swapped.log \
	  && grep '^FAIL  pins of each lo half on its east edge' $(split_check_work)/halves_swapped.log \
	  || { echo "floorplan check failed for another cause"; exit 1; }
	awk '$$1 == "-" && $$2 == "u_grid.u_bank2.u_ram_hi" { $$7 -= 1080 } { print }' \
	  $(SPLIT_DEF) > $(split_check_work)/half_moved.def
	@! cmp -s $(SPLIT_DEF) $(split_check_work)/half_moved.def || { echo "the copy has no half moved"; exit 1; }
	@if $(call layout_check,egf_split,$(split_check_work)/half_moved.def) > $(split_check_work)/half_moved.log; then \
	  echo "floorplan check passed with a bank half moved into its channel"; exit 1; fi
	@grep "^FAIL  each bank's halves face one channel, equal for the four banks" $(split_check_work)/half_moved.log \
	  || { echo "floorplan check failed for another cause"; exit 1; }
