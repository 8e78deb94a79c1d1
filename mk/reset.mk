# Reset state simulation of the gate netlists

RESET_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk

RESET_SIM_DIR ?= $(RESET_ROOT)/build/reset_sim
RESET_TOP_RESULTS ?= $(RESET_ROOT)/build/xtc_top/results/ihp-sg13g2/xtc_top/base
RESET_TILE_RESULTS ?= $(RESET_ROOT)/build/xtc_tile/results/ihp-sg13g2/xtc_tile/base

# Synthesized netlists, without clock tree or scan chains
RESET_TOP_NETLIST ?= $(RESET_TOP_RESULTS)/1_2_yosys.v
RESET_TILE_NETLIST ?= $(RESET_TILE_RESULTS)/1_2_yosys.v

# Final netlists, with clock tree and stitched scan chains
RESET_TOP_FINAL ?= $(RESET_TOP_RESULTS)/6_final.v
RESET_TILE_FINAL ?= $(RESET_TILE_RESULTS)/6_final.v

# The platform's copy of the cell models, because Icarus rejects the specify blocks of the
# kit's own copy. The SRAM wrapper instantiates the kit's behavioral core.
RESET_CELL_MODELS ?= $(FLOW_HOME)/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v
RESET_SRAM_MODELS ?= \
	$(FLOW_HOME)/platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

RESET_MODELS = $(RESET_CELL_MODELS) $(RESET_SRAM_MODELS)
RESET_SIM_CASES ?= $(wildcard $(RESET_ROOT)/tests/cases/xtc_top.reset_sim_*.txt)

.PHONY: reset-sim reset-sim-synth reset-sim-final
reset-sim:
	@failed=0; \
	$(MAKE) --no-print-directory -f $(RESET_ROOT)/mk/reset.mk reset-sim-synth || failed=1; \
	$(MAKE) --no-print-directory -f $(RESET_ROOT)/mk/reset.mk reset-sim-final || failed=1; \
	exit $$failed

reset-sim-synth:
	$(RESET_ROOT)/scripts/reset_sim.sh reset_sim.synth $(RESET_SIM_DIR)/synth \
	  $(RESET_TOP_NETLIST) $(RESET_TILE_NETLIST) $(RESET_MODELS)

reset-sim-final:
	$(RESET_ROOT)/scripts/reset_sim.sh reset_sim.final $(RESET_SIM_DIR)/final \
	  $(RESET_TOP_FINAL) $(RESET_TILE_FINAL) $(RESET_MODELS)

# Each case removes one reset and must make the simulation fail
.PHONY: test-reset-sim
test-reset-sim:
	@test -n "$(RESET_SIM_CASES)" || { echo "FAIL reset_sim_case: no case files"; exit 1; }
	@failed=0; \
	for case in $(RESET_SIM_CASES); do \
	  $(RESET_ROOT)/scripts/reset_sim_case.sh $$case $(RESET_SIM_DIR)/cases/$$(basename $$case .txt) \
	    $(RESET_TOP_NETLIST) $(RESET_TILE_NETLIST) $(RESET_MODELS) || failed=1; \
	done; \
	exit $$failed
