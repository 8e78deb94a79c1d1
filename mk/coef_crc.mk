# Release 1.2 coefficient load check, as an ECO on the release 1.1.1 top

COEF_CRC_PATCH := $(ROOT)/eco/coef_crc.patch
COEF_CRC_SOURCE := $(ROOT)/build/coef_crc/src
COEF_CRC_WORK := $(ROOT)/build/xtc_top
COEF_CRC_START := $(COEF_CRC_WORK)/results/ihp-sg13g2/xtc_top/eco
COEF_CRC_RESULTS := $(COEF_CRC_WORK)/results/ihp-sg13g2/xtc_top/coef_crc
COEF_CRC_PLAN := $(ROOT)/build/coef_crc/plan
COEF_CRC_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
COEF_CRC_RTL := xtc_pkg.sv xtc_clock_gate.sv xtc_reset_sync.sv xtc_row_sram.sv xtc_config.sv \
	xtc_coef_loader.sv xtc_beat_sequencer.sv xtc_feeder.sv xtc_wrap_link.sv xtc_top.sv
COEF_CRC_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/xtc_top/config.mk WORK_HOME=$(COEF_CRC_WORK) \
	FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) FLOW_VARIANT=coef_crc

# Everything that the ECO reads, besides the start database
COEF_CRC_INPUTS = $(COEF_CRC_PATCH) $(sort $(wildcard $(ROOT)/rtl/*.sv)) $(ROOT)/mk/coef_crc.mk \
	$(ROOT)/flow/xtc_top/coef_crc.tcl $(ROOT)/scripts/eco_patch_plan.py $(ROOT)/flow/xtc_top/config.mk \
	$(ROOT)/constraints/xtc_top.func.sdc

# Apply the patch to a copy of the RTL, testbench and model
.PHONY: coef-crc-source
coef-crc-source:
	rm -rf $(COEF_CRC_SOURCE)
	mkdir -p $(COEF_CRC_SOURCE)
	cp -r $(ROOT)/rtl $(ROOT)/tb $(ROOT)/model $(COEF_CRC_SOURCE)/
	patch -p1 --quiet --no-backup-if-mismatch -d $(COEF_CRC_SOURCE) < $(COEF_CRC_PATCH)
	@echo "[coef_crc] patched copy in $(COEF_CRC_SOURCE)"

# Synthesis of the patched RTL, with the frozen top's settings
.PHONY: coef-crc-synth
coef-crc-synth: coef-crc-source
	rm -rf $(foreach kind,results logs reports objects,$(COEF_CRC_WORK)/$(kind)/ihp-sg13g2/xtc_top/coef_crc)
	$(COEF_CRC_ORFS) VERILOG_FILES="$(addprefix $(COEF_CRC_SOURCE)/rtl/,$(COEF_CRC_RTL))" synth

# What the ECO adds, reconnects and removes, from the start's netlist and the patched synthesis
.PHONY: coef-crc-plan
coef-crc-plan:
	mkdir -p $(COEF_CRC_PLAN)
	$(PYTHON) $(ROOT)/scripts/eco_patch_plan.py --old $(COEF_CRC_START)/6_final.v \
	  --new $(COEF_CRC_RESULTS)/1_2_yosys.v --liberty $(COEF_CRC_LIBERTY) \
	  --scope u_config. --scope core_released \
	  --plan $(COEF_CRC_PLAN)/plan.txt --figures $(COEF_CRC_PLAN)/figures.txt

# The ECO on the routed release 1.1.1 top, then its final report and GDS
# It reruns when the content of its inputs or of the start database changes.
.PHONY: coef-crc
coef-crc:
	+$(MAKE) --no-print-directory xtc_top-eco
	@stamp=$$(cat $(COEF_CRC_INPUTS) $(COEF_CRC_START)/6_final.odb | sha1sum | cut -c1-16); \
	if [ -f $(COEF_CRC_WORK)/stamps/coef_crc.$$stamp ]; then \
	  echo "[coef_crc] up to date"; \
	else \
	  $(MAKE) --no-print-directory coef-crc-build && touch $(COEF_CRC_WORK)/stamps/coef_crc.$$stamp; \
	fi

.PHONY: coef-crc-build
coef-crc-build:
	rm -f $(COEF_CRC_WORK)/stamps/coef_crc.*
	+$(MAKE) --no-print-directory coef-crc-synth
	+$(MAKE) --no-print-directory coef-crc-plan
	for kind in odb sdc spef; do cp $(COEF_CRC_START)/6_final.$$kind $(COEF_CRC_RESULTS)/6_eco_in.$$kind; done
	cp $(COEF_CRC_START)/5_route.sdc $(COEF_CRC_RESULTS)/5_route.sdc
	$(COEF_CRC_ORFS) COEF_CRC_PLAN=$(COEF_CRC_PLAN)/plan.txt run RUN_SCRIPT=$(ROOT)/flow/xtc_top/coef_crc.tcl \
	  RUN_LOG_NAME_STEM=7_coef_crc
	$(COEF_CRC_ORFS) do-6_final.sdc do-6_report do-gds
	@echo "[coef_crc] done: $(COEF_CRC_RESULTS)/6_final.odb"

# The [frozen] list of removed cells in the ECO's sign-off configuration, from the plan
.PHONY: coef-crc-except
coef-crc-except:
	$(PYTHON) $(ROOT)/scripts/eco_patch_plan.py --old $(COEF_CRC_START)/6_final.v \
	  --new $(COEF_CRC_RESULTS)/1_2_yosys.v --liberty $(COEF_CRC_LIBERTY) \
	  --scope u_config. --scope core_released \
	  --plan $(COEF_CRC_PLAN)/except_plan.txt --figures $(COEF_CRC_PLAN)/except_figures.txt \
	  --except-toml $(ROOT)/signoff/xtc_top_coef_crc.toml
