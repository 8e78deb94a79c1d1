# xtc_tile flow settings

TILE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT := $(abspath $(TILE_FLOW)/../..)

export DESIGN_NAME = xtc_tile
export DESIGN_NICKNAME = xtc_tile
export PLATFORM = ihp-sg13g2

# Corners, with synthesis at the slow one, where setup binds
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(PROJECT)/rtl/, \
	xtc_pkg.sv xtc_clock_gate.sv xtc_coef_table.sv xtc_pwl.sv xtc_lane.sv xtc_tile.sv)
export SDC_FILE = $(PROJECT)/constraints/xtc_tile.func.sdc
export ABC_AREA = 1

# Floorplan
# The core holds 1.2 times the scan-mapped cell area at 58%, and its edges sit on the row
# and track grids (0.48 um sites, 3.78 um rows from the die origin).
export DIE_AREA = 0 0 861.84 861.84
export CORE_AREA = 10.08 11.34 849.6 850.5
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(TILE_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(TILE_FLOW)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(TILE_FLOW)/floorplan.tcl
export PDN_TCL = $(TILE_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal4

# Placement
export PLACE_DENSITY = 0.56
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW)/placement.tcl
export POST_DETAIL_PLACE_TCL = $(TILE_FLOW)/repair.tcl

# Clock tree, within the cells' fanout limit of 8
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export TILE_SDC = $(SDC_FILE)
export POST_CTS_TCL = $(TILE_FLOW)/clock.tcl

# Timing repair
export HOLD_SLACK_MARGIN = 0.03
export TNS_END_PERCENT = 100

# Routing, with plain fill cells, since the kit's decap cells can break Metal1 spacing
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# Views for the top, from the routed and extracted tile
export ABSTRACT_SOURCE = 6_final
