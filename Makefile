# Pollux-XTC build

include flow/common.mk
