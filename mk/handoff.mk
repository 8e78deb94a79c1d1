# Hand-off views for the chip

HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HANDOFF_FROM ?= $(HANDOFF_ROOT)/build
HANDOFF_OUT ?= $(HANDOFF_ROOT)/build/handoff
HANDOFF_WORK ?= $(HANDOFF_ROOT)/build/handoff_work
HANDOFF_THREADS ?= 2
HANDOFF_PYTHON ?= python3
HANDOFF_TOP_CONFIG ?= signoff/xtc_top.toml
HANDOFF_TOP_ODB ?= $(HANDOFF_FROM)/xtc_top/results/ihp-sg13g2/xtc_top/eco/6_final.odb

# Blocks whose FAIL verdict the views may still come from, as BLOCK:CHECK[,CHECK], empty for a
# signed-off hand-off. The MANIFEST then marks them as not signed off.
HANDOFF_ACCEPT_FAIL ?=
HANDOFF_ACCEPT := $(foreach entry,$(HANDOFF_ACCEPT_FAIL),--accept-fail $(entry))

HANDOFF_TILE := $(HANDOFF_OUT)/xtc_tile
HANDOFF_TOP := $(HANDOFF_OUT)/xtc_top
HANDOFF_CHECK := $(HANDOFF_PYTHON) $(HANDOFF_ROOT)/scripts/check_handoff.py

# The top's notch and antenna figures
# The notch is held to the specification's proportions (Floorplan), a fifth of the width by a third
# of the height, with each side within one site or one row, the grid that the floorplan rounds to.
HANDOFF_TOP_RULES := --antenna --notch 1/5,1/3 --notch-tolerance 0.48,3.78

# Views of both levels from the signed-off databases and sign-off's extraction, then their check
.PHONY: handoff
handoff:
	$(HANDOFF_PYTHON) $(HANDOFF_ROOT)/scripts/handoff.py --root $(HANDOFF_ROOT) --source $(HANDOFF_FROM) \
		--out $(HANDOFF_OUT) --work $(HANDOFF_WORK) --threads $(HANDOFF_THREADS) --top-config $(HANDOFF_TOP_CONFIG) \
		$(HANDOFF_ACCEPT)
	+$(MAKE) --no-print-directory -f $(HANDOFF_ROOT)/mk/handoff.mk check-handoff HANDOFF_OUT=$(HANDOFF_OUT)

# Each level's pin order against its LEF, partners at one height, and the top's notch and antenna
# figures
# The tile's Liberty views are left to sign-off's macros check, which compares them with the LEF,
# and the hand-off takes only the views that the top's sign-off read.
.PHONY: check-handoff
check-handoff:
	$(HANDOFF_CHECK) --macro xtc_tile --pairs --lef $(HANDOFF_TILE)/xtc_tile.lef --pins $(HANDOFF_TILE)/xtc_tile.pins.csv
	$(HANDOFF_CHECK) --macro xtc_top --pairs $(HANDOFF_TOP_RULES) \
		--lef $(HANDOFF_TOP)/xtc_top.lef --pins $(HANDOFF_TOP)/xtc_top.pins.csv

# Damaged copies of both levels' LEF and pin order, each of which the check must fail
.PHONY: test-check-handoff
test-check-handoff:
	$(HANDOFF_PYTHON) $(HANDOFF_ROOT)/tests/cases/check_handoff_cases.py \
		--check $(HANDOFF_ROOT)/scripts/check_handoff.py --views $(HANDOFF_OUT) \
		--top-rules="$(HANDOFF_TOP_RULES)" --out $(HANDOFF_WORK)/cases

# Damaged copies of the build, on each of which the hand-off must stop, and copies of the top's
# database with a damaged notch, from which the top's abstract must not be written
.PHONY: test-handoff
test-handoff:
	$(HANDOFF_PYTHON) $(HANDOFF_ROOT)/tests/cases/handoff_sources.py --handoff $(HANDOFF_ROOT)/scripts/handoff.py \
		--root $(HANDOFF_ROOT) --source $(HANDOFF_FROM) --out $(HANDOFF_WORK)/sources --threads $(HANDOFF_THREADS) \
		--top-config $(HANDOFF_TOP_CONFIG) $(HANDOFF_ACCEPT)
	$(HANDOFF_PYTHON) $(HANDOFF_ROOT)/tests/cases/handoff_notch_cases.py --root $(HANDOFF_ROOT) \
		--odb $(HANDOFF_TOP_ODB) --out $(HANDOFF_WORK)/notch
