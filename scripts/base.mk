.PHONY: base-digest base-digest-update base-digest-bad

# digest of the base layers of the final layout against the committed one
BASE_DEF ?= $(eco_results)/6_final.def
BASE_DIGEST := $(views_committed)/$(views_prefix)_base.digest
BASE_BAD_DIR := $(abspath build/base_digest)

base-digest:
	python3 scripts/base_digest.py --def $(BASE_DEF) --check $(BASE_DIGEST)

base-digest-update:
	python3 scripts/base_digest.py --def $(BASE_DEF) --write $(BASE_DIGEST)

# The check must fail once a copy of the layout has one cell moved by one site.
base-digest-bad:
	@mkdir -p $(BASE_BAD_DIR)
	python3 scripts/base_digest.py --def $(BASE_DEF) --write $(BASE_BAD_DIR)/base.digest > /dev/null
	awk '!moved && /^ *- spare_g00_inv_0 / { match($$0, /\( [0-9]+ /); x = substr($$0, RSTART + 2, RLENGTH - 3); \
	  sub(/\( [0-9]+ /, "( " x + 54 " "); moved = 1 } { print }' $(BASE_DEF) > $(BASE_BAD_DIR)/moved.def
	@if cmp -s $(BASE_DEF) $(BASE_BAD_DIR)/moved.def; then echo "base digest bad input: no cell was moved"; exit 1; fi
	@if python3 scripts/base_digest.py --def $(BASE_BAD_DIR)/moved.def --check $(BASE_BAD_DIR)/base.digest; then \
	  echo "base digest passed on a moved cell"; exit 1; fi
	@echo "base digest failed as it must on a moved cell"
