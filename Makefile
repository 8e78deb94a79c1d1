# Pollux-XTC build

include flow/common.mk
include mk/scan.mk
include mk/reset.mk
include mk/flat.mk
include mk/topmetal2.mk
include mk/antenna.mk
include mk/handoff.mk
include mk/supply.mk
include mk/handoff_sdc.mk
include mk/mutants.mk
include mk/outline.mk
include mk/coef_crc.mk
include mk/sram_scramble.mk

# Checks run on every landing
.PHONY: test
test:
	scripts/ci.sh

# Every level from its sources to GDS, the sign-off command on both, and the own checks
.PHONY: signoff
signoff:
	scripts/signoff.sh
