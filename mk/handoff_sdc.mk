# Hand-off constraints against the project's

HANDOFF_SDC_FROM ?= $(HANDOFF_FROM)
HANDOFF_SDC_OUT ?= $(HANDOFF_OUT)
HANDOFF_SDC_WORK ?= $(HANDOFF_WORK)/sdc
HANDOFF_SDC_THREADS ?= 4

# Port slacks of both levels in every mode and corner, with the hand-off SDC and the project's
.PHONY: compare-handoff-sdc
compare-handoff-sdc:
	$(HANDOFF_PYTHON) $(HANDOFF_ROOT)/scripts/compare_handoff_sdc.py --root $(HANDOFF_ROOT) \
		--source $(HANDOFF_SDC_FROM) --handoff $(HANDOFF_SDC_OUT) --work $(HANDOFF_SDC_WORK)/compare \
		--threads $(HANDOFF_SDC_THREADS) --top-config $(HANDOFF_TOP_CONFIG)

# The comparison on damaged copies of the top's functional SDC at the slow corner, each of which it
# must fail, and on an intact copy
.PHONY: test-compare-handoff-sdc
test-compare-handoff-sdc:
	$(HANDOFF_PYTHON) $(HANDOFF_ROOT)/tests/cases/compare_handoff_sdc_cases.py \
		--compare $(HANDOFF_ROOT)/scripts/compare_handoff_sdc.py --root $(HANDOFF_ROOT) \
		--source $(HANDOFF_SDC_FROM) --handoff $(HANDOFF_SDC_OUT) --out $(HANDOFF_SDC_WORK)/cases \
		--top-config $(HANDOFF_TOP_CONFIG)
