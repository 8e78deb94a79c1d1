# Judging the top's outline at global route: the congestion map by region and SRAM paths

OUTLINE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
OUTLINE_BUILD ?= $(OUTLINE_ROOT)/build/outline
OUTLINE_WORK ?= $(OUTLINE_ROOT)/build/xtc_top
OUTLINE_ODB ?= $(OUTLINE_WORK)/results/ihp-sg13g2/xtc_top/base/5_1_grt.odb
OUTLINE_PNG ?= $(OUTLINE_BUILD)/xtc_top_congestion.png
OUTLINE_THREADS ?= 4

# Congestion map of a database after the tree, its picture and the largest and mean usage in
# the column, the channel, the west strip and the band
.PHONY: congestion-map
congestion-map:
	mkdir -p $(OUTLINE_BUILD)
	cd $(OUTLINE_BUILD) && QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(OUTLINE_BUILD) \
	  SCRIPTS_DIR=$(FLOW_HOME)/scripts PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  REPORTS_DIR=$(OUTLINE_BUILD) RESULTS_DIR=$(OUTLINE_BUILD) LOG_DIR=$(OUTLINE_BUILD) \
	  OBJECTS_DIR=$(OUTLINE_BUILD) DESIGN_DIR=$(OUTLINE_ROOT)/flow/xtc_top \
	  FASTROUTE_TCL=$(OUTLINE_ROOT)/flow/xtc_top/fastroute.tcl \
	  MAP_ODB=$(OUTLINE_ODB) MAP_CSV=$(OUTLINE_BUILD)/congestion.csv MAP_REGIONS=$(OUTLINE_BUILD)/regions.txt \
	  openroad -gui -no_splash -threads $(OUTLINE_THREADS) $(OUTLINE_ROOT)/scripts/congestion_map.tcl \
	  > $(OUTLINE_BUILD)/congestion_map.log 2>&1 || { tail -20 $(OUTLINE_BUILD)/congestion_map.log; exit 1; }
	grep -q "^Congestion map:" $(OUTLINE_BUILD)/congestion_map.log
	python3 $(OUTLINE_ROOT)/scripts/congestion_map.py --map $(OUTLINE_BUILD)/congestion.csv \
	  --regions $(OUTLINE_BUILD)/regions.txt --png $(OUTLINE_PNG)

# Slack of every SRAM's address and enables, write data and read data at the slow (setup) and
# fast (hold) corners, with propagated clocks, on global-route parasitics or, with
# SRAM_PARASITICS set to sign-off's parasitics folder and OUTLINE_ODB to the final database, on
# the extracted layout
SRAM_PARASITICS ?= global_routing
.PHONY: sram-paths
sram-paths:
	SRAM_ODB=$(OUTLINE_ODB) SRAM_PARASITICS=$(SRAM_PARASITICS) SRAM_PROPAGATED=1 \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(OUTLINE_ROOT)/flow/xtc_top/config.mk \
	  WORK_HOME=$(OUTLINE_WORK) FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(OUTLINE_THREADS) \
	  run RUN_SCRIPT=$(OUTLINE_ROOT)/scripts/sram_paths.tcl RUN_LOG_NAME_STEM=sram_paths
	sed -n '/^SRAM paths/,$$p' $(OUTLINE_WORK)/logs/ihp-sg13g2/xtc_top/base/sram_paths.log | grep -v "^Elapsed\|^Log \|^sram_paths "

# Picture of the west end of the placed top, where the pixel input pins enter the band
# (x from 0 to 60 um, y from 835 to 1000 um); PICTURE_ODB, PICTURE_AREA and PICTURE_PNG choose
# another database, area or file
PICTURE_ODB ?= $(OUTLINE_WORK)/results/ihp-sg13g2/xtc_top/base/3_place.odb
PICTURE_AREA ?= 0 835 60 1000
PICTURE_WIDTH ?= 600
PICTURE_PNG ?= $(OUTLINE_BUILD)/xtc_top_west_pins.png
.PHONY: area-picture
area-picture:
	mkdir -p $(OUTLINE_BUILD)/picture && chmod 700 $(OUTLINE_BUILD)/picture
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(OUTLINE_BUILD)/picture \
	  PICTURE_ODB=$(PICTURE_ODB) PICTURE_AREA="$(PICTURE_AREA)" PICTURE_WIDTH=$(PICTURE_WIDTH) \
	  PICTURE_PNG=$(PICTURE_PNG) openroad -gui -no_splash -threads 2 $(OUTLINE_ROOT)/scripts/area_picture.tcl \
	  > $(OUTLINE_BUILD)/picture/area_picture.log 2>&1 || { tail -20 $(OUTLINE_BUILD)/picture/area_picture.log; exit 1; }
	grep -q "^Picture:" $(OUTLINE_BUILD)/picture/area_picture.log

# The router's first PROBE_ITERS passes on the top's global route, alone, with each pass's
# violations written out, and the last pass's violations counted by type and layer with their
# boxes. The database is not written back.
PROBE_ITERS ?= 4
PROBE_BUILD ?= $(OUTLINE_BUILD)/route_probe
.PHONY: route-probe
route-probe:
	mkdir -p $(PROBE_BUILD)
	PROBE_DRC=$(PROBE_BUILD)/drc PROBE_ITERS=$(PROBE_ITERS) \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(OUTLINE_ROOT)/flow/xtc_top/config.mk \
	  WORK_HOME=$(OUTLINE_WORK) FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(OUTLINE_THREADS) \
	  run RUN_SCRIPT=$(OUTLINE_ROOT)/scripts/route_probe.tcl RUN_LOG_NAME_STEM=route_probe
	grep -q "^Route probe:" $(OUTLINE_WORK)/logs/ihp-sg13g2/xtc_top/base/route_probe.log
	grep "Number of violations" $(OUTLINE_WORK)/logs/ihp-sg13g2/xtc_top/base/route_probe.log
	test -f $(PROBE_BUILD)/drc-$(PROBE_ITERS).rpt
	python3 $(OUTLINE_ROOT)/scripts/route_probe.py $(PROBE_BUILD)/drc-$(PROBE_ITERS).rpt
