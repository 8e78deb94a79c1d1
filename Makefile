# Pollux-XTC build

include flow/common.mk

# Checks run on every landing
.PHONY: test
test:
	scripts/ci.sh
