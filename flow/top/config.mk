# Control top flow settings

export DESIGN_NAME     = dmw_top
export DESIGN_NICKNAME = dmw_top
export PLATFORM        = asap7

TOP_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))../..)
TOP_HOOKS := $(TOP_ROOT)/flow/top
FLOW_SCRIPTS := $(TOP_ROOT)/flow/scripts
TILE_VIEWS ?= $(TOP_ROOT)/build/dmw_tile/views

# Hardened tile and SRAMs
RAM_NAMES = fakeram7_256x256 fakeram7_64x256
RAM_LIBS = $(foreach ram,$(RAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)
export ADDITIONAL_LEFS = $(TILE_VIEWS)/dmw_tile.lef $(foreach ram,$(RAM_NAMES),$(PLATFORM_DIR)/lef/$(ram).lef)
export ADDITIONAL_LIBS = $(TILE_VIEWS)/dmw_tile_slow.lib $(RAM_LIBS)
export SYNTH_BLACKBOXES = dmw_tile

# Corners
# The slow corner sets up, the fast one holds. Synthesis maps at the slow
# one. The SRAMs have one typical view, which both corners read.
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(RAM_LIBS) $(TILE_VIEWS)/dmw_tile_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(RAM_LIBS) $(TILE_VIEWS)/dmw_tile_fast.lib

# Threshold voltages
# LVT comes first, so flops, ties and clock buffers are LVT.
export ASAP7_USE_VT    = LVT RVT SLVT

# Synthesis
export VERILOG_FILES  ?= $(sort $(wildcard $(TOP_ROOT)/rtl/*.v))
export SDC_FILE        = $(TOP_ROOT)/constraints/dmw_top.sdc
export ADDER_MAP_FILE  =
export SYNTH_ARGS      = -noabc

# Floorplan
# The height holds the SRAM column. The two rows of tiles take all of it
# but a 53.46 um spine, which holds the spine's stages, the result
# registers and the buses that run along them, and a row at the north and
# south edges. A tile on the die edge lies outside the detailed placer's
# grid, which starts a row in, and fails its padding check (DPL-0011). A 10.8 um spine with bands of 21.6 um
# north and south of the array left 497,252 of global route overflow, most
# of it in and beside the spine (run dmw_top-grt-five-rounds). The width
# holds the column, a front band of 21.6 um and nine tiles with 2.16 um
# channels.
# Every size is a multiple of 2.16 um, the common grid of rows and M4
# tracks, and the array starts on the 0.432 um grid of sites and tracks.
export DIE_AREA        = 0 0 426.384 218.16
export CORE_AREA       = 0 0 426.384 218.16
export TOP_TILE_CHANNEL = 2.16
export TOP_SPINE_HEIGHT = 53.46
export TOP_SRAM_HALO   = 2.16
export TOP_QUEUE_KEEPOUT = 4.32
export TOP_BAND_LENGTH = 400
export TOP_KEEPOUT     = 80
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_HOOKS)/floorplan.tcl
export MACRO_ROWS_HALO_X = 0
export MACRO_ROWS_HALO_Y = 0
export PDN_TCL         = $(TOP_HOOKS)/pdn.tcl
export POST_PDN_TCL    = $(TOP_HOOKS)/post_pdn.tcl

# Routing layers
# Signals stay on M7 and below, and M8 and M9 carry power only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
# The regions are sized for 52% of placed cells, and the placer's
# routability mode inflated cells beyond them (0.87 overflow after 1,400
# iterations), so placement is timing-driven only.
# At a density of 0.70 the placer packed the west two thirds of the spine
# to 70-85% after the tree and left its east end nearly empty. A site of
# padding on each side at 0.62 fills the whole spine evenly (47-59% after
# legalization). Kept through legalization as well, the padding left 36
# of overflow at global routing, against none without it.
export PLACE_DENSITY   = 0.62
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export GPL_ROUTABILITY_DRIVEN = 0
# Global placement holds the front band to 65% of its sites and frees
# them afterwards for the cells that repair adds later (global_place.tcl).
export TOP_FRONT_PLACE_SHARE = 65
export PRE_GLOBAL_PLACE_TCL = $(TOP_HOOKS)/global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_HOOKS)/global_placed.tcl

# Repair and legalization
# Repair drops buffers of the long spine and band nets over the tiles, up
# to 45 um from the nearest row, so legalization may move a cell 60 um in
# each direction.
export PRE_RESIZE_TCL  = $(TOP_HOOKS)/resize.tcl
export DETAIL_PLACEMENT_ARGS = -max_displacement {60 60}
export PRE_DETAIL_PLACE_TCL = $(TOP_HOOKS)/detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_HOOKS)/place.tcl

# Clock tree
# clock_tree.tcl builds the trunk, the tile branch and the lanes and
# lists the taps for the tree builder. cts_repair.tcl balances the taps,
# leads the tiles by the insertion of their view, reads the constraints
# again on the built tree and repairs at both corners, which replaces the
# flow's own repair. Hold keeps 10 ps beyond the block's own need.
export TOP_SDC         = $(TOP_ROOT)/constraints/dmw_top.sdc
export TOP_TILE_VIEWS  = $(TILE_VIEWS)
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10
export PRE_CTS_TCL     = $(TOP_HOOKS)/clock_tree.tcl
export POST_CTS_TCL    = $(TOP_HOOKS)/cts_repair.tcl

# Routing
# Global routing runs to the end even with overflow, so that its report
# and timing can be read, and route_report.tcl then stops the flow before
# detailed routing while any gcell is over capacity. The flow's own repair
# after global routing stays off, since it would repair scan enable's tree
# at the compute period. route_repair.tcl repairs slew, setup and hold on
# the global routes' parasitics instead, with scan enable left out of
# setup repair as after the tree, and routes the changed nets again. The
# kit has no antenna rules, and antenna repair after global routing found
# nothing on the tile but threw its routes away (EST-0005), so only the
# repair after detailed routing runs.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_HOOKS)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_HOOKS)/route_report.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_ANTENNA_REPAIR = 1

# Detailed routing
# Detailed routing ends with pass 16, counted from 0 as the router does.
# In the run that ended with pass 32, pass 16 left 720 markers after 2.8
# hours; the sixteen passes after it took 5.0 hours and left 408, most of
# them in the front band beside the SRAMs' pin faces (run
# dmw_top-bcast-beats).
export DETAILED_ROUTE_END_ITERATION = 16

# Finishing
# M8 and M9 get the extraction rules' resistance before the final report,
# whose drop analysis stops without it (PSM-0021). The tile's GDS comes
# from the tile flow once the tile is routed.
export PRE_FINAL_REPORT_TCL = $(TOP_HOOKS)/final_rc.tcl
export POST_FINAL_REPORT_TCL = $(TOP_HOOKS)/final_figures.tcl
export ADDITIONAL_GDS  = $(TOP_ROOT)/build/dmw_tile/results/asap7/dmw_tile/base/6_final.gds
