# Row memories scrambled in a core reset

SRAM_SCRAMBLE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SRAM_SCRAMBLE_BUILD ?= $(SRAM_SCRAMBLE_ROOT)/build/sram_scramble

# Copy B's row memories overwritten at the first, a middle and the last edge of a core reset
# asserted inside a row, then two rows without pix_in_sof and two frames, with every top output of
# both copies compared
.PHONY: sram-scramble
sram-scramble:
	cd $(SRAM_SCRAMBLE_ROOT) && python3 scripts/sram_reset_scramble.py --out $(SRAM_SCRAMBLE_BUILD)

# The same check must fail on memories scrambled between two rows of a frame with valid history
.PHONY: test-sram-scramble
test-sram-scramble:
	cd $(SRAM_SCRAMBLE_ROOT) && python3 scripts/sram_reset_scramble.py --case --out $(SRAM_SCRAMBLE_BUILD)
