# Walker tile flow settings

export DESIGN_NAME     = dmw_tile
export DESIGN_NICKNAME = dmw_tile
export PLATFORM        = asap7

TILE_ROOT    := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))../..)
TILE_HOOKS   := $(TILE_ROOT)/flow/tile
FLOW_SCRIPTS := $(TILE_ROOT)/flow/scripts

# Corners
# The slow corner sets up and the fast one holds. Synthesis maps at the slow one.
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES)

# Threshold voltages
# LVT comes first, so flops, ties and clock buffers are LVT.
export ASAP7_USE_VT    = LVT RVT SLVT

# Synthesis
# ABC_AREA selects the ABC script that maps for delay. It gave 180 ps of
# placed slack where the default script missed by 27 ps, for 19% more area.
export VERILOG_FILES  ?= $(shell python3 $(FLOW_SCRIPTS)/rtl_files.py $(TILE_ROOT)/rtl dmw_tile)
export SDC_FILE        = $(TILE_ROOT)/constraints/dmw_tile.sdc
export ADDER_MAP_FILE  =
export SYNTH_ARGS      = -noabc
export ABC_AREA        = 1

# Floorplan
# The width holds the pins at every second track of M3 and M5. The height
# gives 58% to the synthesized cells once their flops are scan flops. The
# stages skip their metrics reports, which cost half a minute each, since
# the placed check prints the figures.
export DIE_AREA        = 0 0 38.88 82.08
export CORE_AREA       = 0.432 0.54 38.448 81.54
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export SKIP_REPORT_METRICS = 1
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export PDN_TCL         = $(TILE_HOOKS)/pdn.tcl
export POST_PDN_TCL    = $(TILE_HOOKS)/pins.tcl

# Placement
# The placer's own congestion estimate stays above its target here and costs
# fifteen rounds of inflation, while global routing of the placed tile finds
# no overflow either way. Placement is therefore driven by timing alone.
export PLACE_DENSITY   = 0.66
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(TILE_HOOKS)/place.tcl

# Clock tree
# The flow's own repair runs from cts_repair.tcl, once the port delays are
# measured on the tree. Hold keeps 10 ps beyond the block's own need,
# because flat timing at the top reads it a few ps worse.
export TILE_SDC        = $(TILE_ROOT)/constraints/dmw_tile.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10
export PRE_CTS_TCL     = $(TILE_HOOKS)/cts_wires.tcl
export POST_CTS_TCL    = $(TILE_HOOKS)/cts_repair.tcl

# Routing
# Signals and supplies stay on M5 and below, which the limits above already
# set. Global routing may leave a little overflow beside the pin edge for
# the detailed router to settle. The kit has no antenna rules, and antenna
# repair after global routing found nothing but still threw the routes away
# (EST-0005), so it is skipped.
export PRE_GLOBAL_ROUTE_TCL = $(TILE_HOOKS)/global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose

# The flow's repair after global routing is skipped, because its incremental
# route stops on that overflow (GRT-0116). Setup holds about 200 ps after
# the tree, and hold keeps its 10 ps margin.
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_ANTENNA_REPAIR = 1

# The detailed router came down to 14 markers by pass 32 and then spent
# about 100 minutes on one stubborn pass for three of them. It stops after
# pass 32, and the clean-up stage reroutes the nets of what is left.
export DETAILED_ROUTE_END_ITERATION = 32

# Finishing
# The final report reads the extracted parasitics once, into one corner.
# final_figures.tcl reads them again into each corner and prints the figures.
# The typical corner serves only the abstract views.
export POST_FINAL_REPORT_TCL = $(TILE_HOOKS)/final_figures.tcl
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)
