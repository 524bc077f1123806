.PHONY: pins-check pins-check-bad

# committed pin tables and the abstract that each must match, one pair a line
PIN_TABLES += doc/pins.rst:views/egf.lef
PIN_TABLES += doc/pins_square.rst:views/square/egf_sq.lef
PIN_TABLES += doc/pins_split.rst:views/split/egf_split.lef
# the split-bank derivative is a drop-in for release 2.0, so its abstract must also match release 2.0's table
PIN_TABLES += doc/pins.rst:views/split/egf_split.lef

pins_unlisted = $(filter-out $(foreach pair,$(PIN_TABLES),$(firstword $(subst :, ,$(pair)))),$(wildcard doc/pins*.rst))

pins-check:
	@test -z "$(pins_unlisted)" || { echo "pin tables check failed: no LEF is listed for $(pins_unlisted)"; exit 1; }
	python3 scripts/check_pin_tables.py $(PIN_TABLES)

# The check must fail on three damaged inputs: the abstract with cfg_araddr[0] moved one M4 track
# (48 nm) along the west edge, a table with a line that is no row, and a listed abstract that is missing.
pins_bad := build/pins_bad
pins_check_fails = { python3 scripts/check_pin_tables.py $(1) > $(2).log 2>&1; } \
  && { echo "pin tables check passed on $(2)"; exit 1; } \
  || { grep -q '$(3)' $(2).log && grep '$(3)' $(2).log; }

pins-check-bad:
	@rm -rf $(pins_bad) && mkdir -p $(pins_bad)
	awk '$$0 == "  PIN cfg_araddr[0]" { moving = 1 } \
	  moving && $$1 == "RECT" { $$3 += 0.048; $$5 += 0.048; $$0 = "        " $$0; moving = 0 } \
	  { print }' views/egf.lef > $(pins_bad)/moved_pin.lef
	@! cmp -s views/egf.lef $(pins_bad)/moved_pin.lef || { echo "the pin was not moved"; exit 1; }
	sed -e '/^   ``grid_tdata\[0\]``/a\   ``grid_tdata[0]`` moved with the stream-out band' doc/pins.rst > $(pins_bad)/extra_line.rst
	@$(call pins_check_fails,doc/pins.rst:$(pins_bad)/moved_pin.lef,$(pins_bad)/moved_pin,cfg_araddr\[0\]: at)
	@$(call pins_check_fails,$(pins_bad)/extra_line.rst:views/egf.lef,$(pins_bad)/extra_line,unparsed line)
	@$(call pins_check_fails,$(PIN_TABLES) doc/pins.rst:$(pins_bad)/absent.lef,$(pins_bad)/absent,cannot read)
	@echo "pin tables check failed on each damaged input"
