# Control top flow targets

FLOW_HOME ?= /opt/orfs/flow

TOP_WORK     := build/dmw_top
TOP_RESULTS  := $(TOP_WORK)/results/asap7/dmw_top/base
TOP_INPUTS   := $(TOP_WORK)/inputs

# Tile views
# The top reads the tile's abstract from here. By default it is written
# from the most advanced database that the tile flow has saved.
TILE_VIEWS   := build/dmw_tile/views
TILE_STAGES  := $(wildcard $(addprefix build/dmw_tile/results/asap7/dmw_tile/base/,2_floorplan.odb 3_place.odb 4_cts.odb 5_route.odb 6_final.odb))
TILE_VIEW_DB ?= $(lastword $(TILE_STAGES))
TILE_VIEW_STEM = $(basename $(notdir $(TILE_VIEW_DB)))

# DFFHQx4 has no scan twin. The platform sets the whole list, so it is
# repeated here, where make's command line can extend it.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# Runs are pinned to a thread count so that they repeat exactly.
# Detailed routing, most of the top's run time, gets its own count.
TOP_CORES ?= 6
TOP_ROUTE_CORES ?= 8

TOP_FLOW = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
	WORK_HOME=$(CURDIR)/$(TOP_WORK) \
	TILE_VIEWS=$(CURDIR)/$(TILE_VIEWS) \
	NUM_CORES=$(TOP_CORES) \
	DONT_USE_CELLS='$(TOP_DONT_USE)'

# The tile's abstract sets the floorplan from synthesis on, and its timing
# views count from the clock tree on, where the top's tree leads the tile
# pins by the view's insertion delay.
TOP_SYNTH_INPUTS := $(sort $(wildcard rtl/*.v)) constraints/dmw_top.sdc $(TILE_VIEWS)/dmw_tile.lef
TOP_FLOORPLAN_INPUTS := flow/top/floorplan.tcl flow/top/pdn.tcl flow/top/post_pdn.tcl flow/top/tile_stacks.tcl \
	flow/top/tile_tracks.tcl flow/top/pins.tcl flow/scripts/scan_swap.tcl
TOP_PLACE_INPUTS := flow/top/global_place.tcl flow/top/global_placed.tcl flow/top/scan_chains.tcl flow/top/resize.tcl flow/top/bus_repeaters.tcl \
	flow/top/bus_columns.tcl flow/top/detail_place.tcl flow/top/place.tcl
TOP_CTS_INPUTS := constraints/dmw_top.sdc flow/top/clock_tree.tcl flow/top/cts_repair.tcl flow/top/clock_balance.tcl \
	flow/top/clock_figures.tcl flow/top/row_moves.tcl $(TILE_VIEWS)/dmw_tile_slow.lib $(TILE_VIEWS)/dmw_tile_fast.lib
TOP_ROUTE_INPUTS := flow/top/global_route.tcl flow/top/stack_tracks.tcl flow/top/route_repair.tcl flow/top/route_report.tcl flow/top/clock_figures.tcl \
	flow/top/tile_tracks.tcl flow/top/row_moves.tcl
TOP_DRT_INPUTS := $(FLOW_HOME)/scripts/detail_route.tcl
TOP_ECO_INPUTS := flow/tile/timing_eco_extract.tcl flow/top/timing_eco.tcl
TOP_FINAL_INPUTS := flow/top/final_rc.tcl flow/top/final_figures.tcl flow/top/clock_figures.tcl

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final top-report top-image top-inputs \
	top-tile-views

top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb
top-cts: $(TOP_RESULTS)/4_cts.odb
top-grt: $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_RESULTS)/6_final.gds

# Track input contents
# Each stage hashes its own files and the settings of config.mk up to the
# next stage's section, so that a setting of a later stage reruns no
# earlier one. The hash file is rewritten only when that changes.
define top-hash
	@mkdir -p $(@D)
	@{ sed '/^# $(2)$$/,$$d' flow/top/config.mk; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

top-inputs:

$(TOP_INPUTS)/synth.sha256: top-inputs
	$(call top-hash,$(TOP_SYNTH_INPUTS),Floorplan)

$(TOP_INPUTS)/floorplan.sha256: top-inputs
	$(call top-hash,$(TOP_FLOORPLAN_INPUTS),Placement)

$(TOP_INPUTS)/place.sha256: top-inputs
	$(call top-hash,$(TOP_PLACE_INPUTS),Clock tree)

$(TOP_INPUTS)/cts.sha256: top-inputs
	$(call top-hash,$(TOP_CTS_INPUTS),Routing)

$(TOP_INPUTS)/route.sha256: top-inputs
	$(call top-hash,$(TOP_ROUTE_INPUTS),Detailed routing)

$(TOP_INPUTS)/drt.sha256: top-inputs
	$(call top-hash,$(TOP_DRT_INPUTS),Finishing)

$(TOP_INPUTS)/eco.sha256: top-inputs
	$(call top-hash,$(TOP_ECO_INPUTS),Finishing)

$(TOP_INPUTS)/final.sha256: top-inputs
	$(call top-hash,$(TOP_FINAL_INPUTS),End)

# Write the tile's abstract
# Each corner is written in a session of its own, and the tile's SDC is
# read without its driving cell, which the model would otherwise count
# into every arc. The tile flow has no typical corner, so its list is
# given here for the view that sign-off reads at typical. The routed
# tile's SPEF goes beside its database, since the abstract step reads it
# only from there and otherwise times the routed tile on placement
# estimates, which put its port setup up to 97.5 ps and its hold up to
# 76.6 ps away from flat timing.
top-tile-views:
	@test -n "$(TILE_VIEW_DB)" || { echo "top-tile-views: the tile flow has saved no database yet"; exit 1; }
	mkdir -p $(TILE_VIEWS)/logs
	cp $(TILE_VIEW_DB) $(TILE_VIEWS)/$(TILE_VIEW_STEM).odb
	cp constraints/dmw_tile.sdc $(TILE_VIEWS)/$(TILE_VIEW_STEM).sdc
	rm -f $(TILE_VIEWS)/*.spef
	if [ "$(TILE_VIEW_STEM)" = 6_final ]; then \
	  test -f $(basename $(TILE_VIEW_DB)).spef || { echo "top-tile-views: the routed tile has no SPEF"; exit 1; }; \
	  cp $(basename $(TILE_VIEW_DB)).spef $(TILE_VIEWS)/6_final.spef; \
	fi
	for corner in slow typical fast; do \
	  echo "top-tile-views: $$corner corner from $(TILE_VIEW_DB)"; \
	  TIMING_VIEWS=1 $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(CURDIR)/flow/tile/config.mk \
	    TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES)' \
	    WORK_HOME=$(CURDIR)/$(TILE_VIEWS) \
	    RESULTS_DIR=$(CURDIR)/$(TILE_VIEWS) \
	    LOG_DIR=$(CURDIR)/$(TILE_VIEWS)/logs/$$corner \
	    REPORTS_DIR=$(CURDIR)/$(TILE_VIEWS)/logs/$$corner \
	    OBJECTS_DIR=$(CURDIR)/$(TILE_VIEWS)/logs/$$corner \
	    NUM_CORES=6 CORNERS=$$corner ABSTRACT_SOURCE=$(TILE_VIEW_STEM) \
	    do-generate_abstract >$(TILE_VIEWS)/logs/$$corner.log 2>&1 \
	    || { tail -20 $(TILE_VIEWS)/logs/$$corner.log; exit 1; }; \
	  if [ "$(TILE_VIEW_STEM)" = 6_final ] && ! grep -q "^read_spef" $(TILE_VIEWS)/logs/$$corner.log; then \
	    echo "top-tile-views: the $$corner view was not timed on the routed SPEF"; exit 1; \
	  fi; \
	done
	@echo "$(TILE_VIEW_DB)" > $(TILE_VIEWS)/source.txt
	@ls -l $(TILE_VIEWS)/dmw_tile.lef $(TILE_VIEWS)/dmw_tile_*.lib

# Run each stage from the database of the stage before
$(TOP_RESULTS)/1_synth.odb: $(TOP_INPUTS)/synth.sha256
	$(TOP_FLOW) do-yosys-canonicalize do-yosys do-1_synth

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_INPUTS)/floorplan.sha256
	$(TOP_FLOW) do-floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_INPUTS)/place.sha256
	$(TOP_FLOW) do-place

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_INPUTS)/cts.sha256
	$(TOP_FLOW) do-cts

# Global routing stops the flow while any gcell is over capacity, so
# detailed routing starts only from a global route without overflow.
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_INPUTS)/route.sha256
	$(TOP_FLOW) do-5_1_grt

# Detailed routing, then fill. The tile's clean-up stage, which routes
# the nets of the router's last markers again, is not run on the top: on
# the 720 markers that pass 16 left, it took up 454 nets in the crowded
# front band and spine, and its passes left 8,061, 3,987, 3,146 and 2,806
# markers before it was stopped (run dmw_top-signoff-beats).
$(TOP_RESULTS)/5_2_drt.odb: $(TOP_RESULTS)/5_1_grt.odb $(TOP_INPUTS)/drt.sha256
	$(TOP_FLOW) NUM_CORES=$(TOP_ROUTE_CORES) do-5_2_route
	cp $(TOP_RESULTS)/5_2_route.odb $@

# The timing ECO moves cells of the failing paths to faster flavours on
# the extracted wires of the routed top. The extraction has a session of
# its own, as on the tile.
$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_2_drt.odb $(TOP_INPUTS)/eco.sha256
	$(TOP_FLOW) ECO_SOURCE=5_2_drt.odb ECO_SPEF=5_2_timing_eco_before.spef \
	  run RUN_SCRIPT=$(CURDIR)/flow/tile/timing_eco_extract.tcl RUN_LOG_NAME_STEM=5_2_timing_eco_before
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/top/timing_eco.tcl RUN_LOG_NAME_STEM=5_2_timing_eco
	$(TOP_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc

# The final report writes 6_final.odb and the DEF that the GDS is streamed
# from. The tile's own GDS must be there, from the tile flow.
$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_route.odb $(TOP_INPUTS)/final.sha256
	@test -f build/dmw_tile/results/asap7/dmw_tile/base/6_final.gds || \
	  { echo "top-final: the tile flow has written no GDS yet"; exit 1; }
	$(TOP_FLOW) do-finish
	$(TOP_FLOW) do-gds

# Report regions, utilization and placed timing
top-report: $(TOP_RESULTS)/3_place.odb
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/top/report_placed.tcl RUN_LOG_NAME_STEM=3_report

# Draw the placed top, and the routed one once it is there
top-image: $(TOP_RESULTS)/3_place.odb
	QT_QPA_PLATFORM=offscreen $(TOP_FLOW) OR_ARGS=-gui run RUN_SCRIPT=$(CURDIR)/flow/top/save_image.tcl RUN_LOG_NAME_STEM=3_image
	if [ -f $(TOP_RESULTS)/6_final.odb ]; then \
	  QT_QPA_PLATFORM=offscreen $(TOP_FLOW) IMAGE_SOURCE=6_final IMAGE_NAME=routed \
	    run RUN_SCRIPT=$(CURDIR)/flow/scripts/save_image.tcl RUN_LOG_NAME_STEM=6_image; \
	fi

# Route the placed top globally in five rounds, to judge its floorplan
top-route-probe: $(TOP_RESULTS)/3_place.odb
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/top/route_probe.tcl RUN_LOG_NAME_STEM=3_route_probe
