# Scan shift flush through every chain of the routed top

SCAN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SCAN_TOP_NETLIST ?= $(SCAN_ROOT)/build/xtc_top/results/ihp-sg13g2/xtc_top/base/6_final.v
SCAN_TILE_NETLIST ?= $(SCAN_ROOT)/build/xtc_tile/results/ihp-sg13g2/xtc_tile/base/6_final.v
SCAN_LIBERTY ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SCAN_WORK ?= $(SCAN_ROOT)/build/scan_sim

# Trace, count and flush the nine chains
.PHONY: scan-flush
scan-flush:
	$(SCAN_ROOT)/scripts/scan_flush.sh --top $(SCAN_TOP_NETLIST) --tile $(SCAN_TILE_NETLIST) \
		--liberty $(SCAN_LIBERTY) --work $(SCAN_WORK)/run

# Damaged netlists on which the flush must fail
.PHONY: test-scan-flush
test-scan-flush:
	$(SCAN_ROOT)/tests/cases/scan_flush_swapped_scd.sh $(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST) \
		$(SCAN_LIBERTY) $(SCAN_WORK)/swapped_scd
	$(SCAN_ROOT)/tests/cases/scan_flush_sce_open.sh $(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST) \
		$(SCAN_LIBERTY) $(SCAN_WORK)/sce_open
