# Walker tile flow targets

FLOW_HOME ?= /opt/orfs/flow

TILE_WORK     := build/dmw_tile
TILE_RESULTS  := $(TILE_WORK)/results/asap7/dmw_tile/base
TILE_INPUTS   := $(TILE_WORK)/inputs

# DFFHQx4 has no scan twin. The platform sets the whole list, so it is
# repeated here, where make's command line can extend it.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# Synthesis maps to LVT alone. Repair may then speed paths up with SLVT.
TILE_SYNTH_DONT_USE := $(TILE_DONT_USE) *_ASAP7_75t_R *_ASAP7_75t_SL

# Runs are pinned to a thread count so that they repeat exactly.
TILE_CORES ?= 6

TILE_FLOW = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/tile/config.mk \
	WORK_HOME=$(CURDIR)/$(TILE_WORK) \
	NUM_CORES=$(TILE_CORES)

TILE_RTL := $(shell python3 flow/scripts/rtl_files.py rtl dmw_tile)
TILE_SYNTH_INPUTS := $(TILE_RTL) constraints/dmw_tile.sdc flow/scripts/rtl_files.py
TILE_FLOORPLAN_INPUTS := flow/tile/pdn.tcl flow/tile/pins.tcl flow/scripts/scan_swap.tcl
TILE_PLACE_INPUTS := flow/tile/place.tcl flow/scripts/scan_stitch.tcl
TILE_CTS_INPUTS := constraints/dmw_tile.sdc flow/tile/cts_wires.tcl flow/tile/cts_repair.tcl
TILE_ROUTE_INPUTS := constraints/dmw_tile.sdc flow/tile/global_route.tcl flow/tile/route_cleanup.tcl flow/tile/route_eco.tcl \
	flow/tile/signoff_eco.tcl
TILE_ECO_INPUTS := constraints/dmw_tile.sdc flow/tile/timing_eco.tcl flow/tile/timing_eco_extract.tcl
TILE_FINAL_INPUTS := flow/tile/final_figures.tcl
TILE_VIEWS := $(TILE_WORK)/views

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-route tile-final tile-check tile-views tile-image \
	tile-signoff tile-ci tile-inputs

tile-synth: $(TILE_RESULTS)/1_synth.odb
tile-floorplan: $(TILE_RESULTS)/2_floorplan.odb
tile-place: $(TILE_RESULTS)/3_place.odb
tile-cts: $(TILE_RESULTS)/4_cts.odb
tile-route: $(TILE_RESULTS)/5_route.odb
tile-final: $(TILE_RESULTS)/6_final.gds

# Track input contents
# Each stage hashes its own files and the settings of config.mk up to the
# next stage's section. The hash file is rewritten only when that changes,
# so a fresh checkout or a touched file redoes no stage.
define tile-hash
	@mkdir -p $(@D)
	@{ sed '/^# $(2)$$/,$$d' flow/tile/config.mk; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

tile-inputs:

$(TILE_INPUTS)/synth.sha256: tile-inputs
	$(call tile-hash,$(TILE_SYNTH_INPUTS),Floorplan)

$(TILE_INPUTS)/floorplan.sha256: tile-inputs
	$(call tile-hash,$(TILE_FLOORPLAN_INPUTS),Placement)

$(TILE_INPUTS)/place.sha256: tile-inputs
	$(call tile-hash,$(TILE_PLACE_INPUTS),Clock tree)

$(TILE_INPUTS)/cts.sha256: tile-inputs
	$(call tile-hash,$(TILE_CTS_INPUTS),Routing)

$(TILE_INPUTS)/route.sha256: tile-inputs
	$(call tile-hash,$(TILE_ROUTE_INPUTS),Finishing)

$(TILE_INPUTS)/eco.sha256: tile-inputs
	$(call tile-hash,$(TILE_ECO_INPUTS),Finishing)

$(TILE_INPUTS)/final.sha256: tile-inputs
	$(call tile-hash,$(TILE_FINAL_INPUTS),End)

# Run each stage from the database of the stage before
$(TILE_RESULTS)/1_synth.odb: $(TILE_INPUTS)/synth.sha256
	$(TILE_FLOW) DONT_USE_CELLS='$(TILE_SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys do-1_synth

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_RESULTS)/1_synth.odb $(TILE_INPUTS)/floorplan.sha256
	$(TILE_FLOW) DONT_USE_CELLS='$(TILE_DONT_USE)' do-floorplan

$(TILE_RESULTS)/3_place.odb: $(TILE_RESULTS)/2_floorplan.odb $(TILE_INPUTS)/place.sha256
	$(TILE_FLOW) DONT_USE_CELLS='$(TILE_DONT_USE)' do-place

$(TILE_RESULTS)/4_cts.odb: $(TILE_RESULTS)/3_place.odb $(TILE_INPUTS)/cts.sha256
	$(TILE_FLOW) DONT_USE_CELLS='$(TILE_DONT_USE)' do-cts

# Markers that the detailed router leaves are cleared by rerouting their
# nets on the routed database, before the fill cells go in. What the
# clean-up leaves is routed again with the supply stacks beside it taken
# out. The sign-off ECO then joins the rails to the ring, routes again
# what meets the new stacks, and slows the input buffers for hold. Its
# database is kept, so that the timing ECO, a stage of its own, can be
# changed without routing the tile again.
TILE_ROUTE_REPORT := $(TILE_WORK)/reports/asap7/dmw_tile/base/5_route_drc.rpt
TILE_CLEANUP_REPORT := $(TILE_WORK)/reports/asap7/dmw_tile/base/5_route_cleanup_drc.rpt
$(TILE_RESULTS)/5_2_signoff_eco.odb: $(TILE_RESULTS)/4_cts.odb $(TILE_INPUTS)/route.sha256
	$(TILE_FLOW) DONT_USE_CELLS='$(TILE_DONT_USE)' do-5_1_grt do-5_2_route
	rm -f $(TILE_RESULTS)/5_2_cleanup_nets.txt
	if grep -q "violation type" $(TILE_ROUTE_REPORT); then \
	  for attempt in 1 2 3 4 5 6; do \
	    $(TILE_FLOW) DONT_USE_CELLS='$(TILE_DONT_USE)' run RUN_SCRIPT=$(CURDIR)/flow/tile/route_cleanup.tcl \
	      RUN_LOG_NAME_STEM=5_2_cleanup && break; \
	    test $$attempt -lt 6 || exit 1; \
	  done; \
	  if grep -q "violation type" $(TILE_CLEANUP_REPORT); then \
	    $(TILE_FLOW) DONT_USE_CELLS='$(TILE_DONT_USE)' run RUN_SCRIPT=$(CURDIR)/flow/tile/route_eco.tcl \
	      RUN_LOG_NAME_STEM=5_2_eco; \
	  fi; \
	fi
	rm -f $(TILE_RESULTS)/5_2_signoff_eco_nets.txt
	for attempt in 1 2 3 4 5 6; do \
	  $(TILE_FLOW) DONT_USE_CELLS='$(TILE_DONT_USE)' run RUN_SCRIPT=$(CURDIR)/flow/tile/signoff_eco.tcl \
	    RUN_LOG_NAME_STEM=5_2_signoff_eco && break; \
	  test $$attempt -lt 6 || exit 1; \
	done
	if grep -q "violation type" $(TILE_WORK)/reports/asap7/dmw_tile/base/5_route_signoff_eco_drc.rpt; then \
	  echo "tile route: the sign-off ECO left markers"; exit 1; \
	fi
	cp $(TILE_RESULTS)/5_2_route.odb $@

# The timing ECO repairs hold and slew with a margin on the extracted
# wires of the routed tile, and routes what it changed. It writes
# 5_2_route.odb, which the fill reads.
TILE_ECO_REPORT := $(TILE_WORK)/reports/asap7/dmw_tile/base/5_route_timing_eco_drc.rpt
$(TILE_RESULTS)/5_route.odb: $(TILE_RESULTS)/5_2_signoff_eco.odb $(TILE_INPUTS)/eco.sha256
	$(TILE_FLOW) ECO_SOURCE=5_2_signoff_eco.odb ECO_SPEF=5_2_timing_eco_before.spef \
	  run RUN_SCRIPT=$(CURDIR)/flow/tile/timing_eco_extract.tcl RUN_LOG_NAME_STEM=5_2_timing_eco_before
	$(TILE_FLOW) DONT_USE_CELLS='$(TILE_DONT_USE)' run RUN_SCRIPT=$(CURDIR)/flow/tile/timing_eco.tcl \
	  RUN_LOG_NAME_STEM=5_2_timing_eco
	if grep -q "violation type" $(TILE_ECO_REPORT); then \
	  echo "tile route: the timing ECO left markers"; exit 1; \
	fi
	$(TILE_FLOW) ECO_SOURCE=5_2_route.odb ECO_SPEF=5_2_timing_eco_after.spef \
	  run RUN_SCRIPT=$(CURDIR)/flow/tile/timing_eco_extract.tcl RUN_LOG_NAME_STEM=5_2_timing_eco_after
	$(TILE_FLOW) DONT_USE_CELLS='$(TILE_DONT_USE)' do-5_3_fillcell do-5_route do-5_route.sdc

# The final report writes 6_final.odb and the DEF that the GDS is streamed from
$(TILE_RESULTS)/6_final.gds: $(TILE_RESULTS)/5_route.odb $(TILE_INPUTS)/final.sha256
	$(TILE_FLOW) DONT_USE_CELLS='$(TILE_DONT_USE)' do-finish
	$(TILE_FLOW) DONT_USE_CELLS='$(TILE_DONT_USE)' do-gds

# Check the placed tile
tile-check: $(TILE_RESULTS)/3_place.odb
	$(TILE_FLOW) DONT_USE_CELLS='$(TILE_DONT_USE)' run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_placed.tcl RUN_LOG_NAME_STEM=3_check

# Write the abstract of the routed tile
# Each corner is written in a session of its own. With all loaded, the fast
# model would get the slow clock-to-output and hide hold misses at the top.
tile-views: $(TILE_RESULTS)/6_final.gds
	mkdir -p $(TILE_VIEWS)
	for corner in slow typical fast; do \
	  $(TILE_FLOW) CORNERS=$$corner VIEW_SOURCE=6_final VIEW_DIR=$(CURDIR)/$(TILE_VIEWS) \
	    VIEW_SDC=$(CURDIR)/constraints/dmw_tile.sdc \
	    run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=6_views_$$corner || exit 1; \
	done
	echo "$(TILE_RESULTS)/6_final.odb" > $(TILE_VIEWS)/source.txt

# Draw the placed and the routed tile
tile-image: $(TILE_RESULTS)/3_place.odb
	QT_QPA_PLATFORM=offscreen $(TILE_FLOW) IMAGE_SOURCE=3_place IMAGE_NAME=placed \
	  run RUN_SCRIPT=$(CURDIR)/flow/scripts/save_image.tcl RUN_LOG_NAME_STEM=3_image
	if [ -f $(TILE_RESULTS)/6_final.odb ]; then \
	  QT_QPA_PLATFORM=offscreen $(TILE_FLOW) IMAGE_SOURCE=6_final IMAGE_NAME=routed \
	    run RUN_SCRIPT=$(CURDIR)/flow/scripts/save_image.tcl RUN_LOG_NAME_STEM=6_image; \
	fi

# Sign off the routed tile
TILE_SIGNOFF_OUT ?= build/signoff/dmw_tile
tile-signoff: $(TILE_RESULTS)/6_final.gds
	signoff run signoff/dmw_tile.toml -j 8 --out $(TILE_SIGNOFF_OUT)

tile-ci: tile-check
