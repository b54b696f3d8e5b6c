# Dalesman-DMW build

SHELL := /bin/bash
PYTHON ?= python3
JOBS ?= 4
BUILD := build

RTL_FILES := $(sort $(wildcard rtl/*.v))
SIM_MODELS := tb/models/fakeram7_256x256.v tb/models/fakeram7_64x256.v tb/models/asap7_icg.v
CASES := directed random heights distinct workload timeout stream rising ties order broadcast batches
RUNS := directed random heights distinct stalls ring reset_clk reset_ring workload broadcast batch_order
PERIOD_NS := 1.176

.PHONY: all ci test model-test cases cases-check bench bench-build signoff-function signoff-early clean

all: bench

# Reference model
model-test:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py' -v

cases:
	$(PYTHON) model/gen_cases.py

cases-check:
	$(PYTHON) model/gen_cases.py --out $(BUILD)/cases
	diff -r -q tests/cases $(BUILD)/cases

# Project-run bench
bench-build: $(BUILD)/sim/obj/Vdmw_tb

$(BUILD)/sim/obj/Vdmw_tb: $(RTL_FILES) tb/dmw_tb.sv $(SIM_MODELS)
	mkdir -p $(BUILD)/sim
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module dmw_tb \
	  tb/dmw_tb.sv $(RTL_FILES) $(SIM_MODELS) -j $(JOBS) -Mdir $(BUILD)/sim/obj >$(BUILD)/sim/build.log 2>&1 \
	  || { tail -40 $(BUILD)/sim/build.log; exit 1; }

bench: bench-build
	@fail=0; for run in $(RUNS); do \
	  echo "bench: $$run"; \
	  $(BUILD)/sim/obj/Vdmw_tb +test=$$run +period_ns=$(PERIOD_NS) >$(BUILD)/sim/$$run.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BUILD)/sim/$$run.log | tail -1); echo "  $${verdict:-no verdict}"; \
	  grep '^FIGURE' $(BUILD)/sim/$$run.log | sed 's/^/  /'; \
	  [ "$$verdict" = "BENCH PASS" ] || fail=1; \
	done; exit $$fail

-include flow/flow.mk
-include flow/top.mk
-include scripts/checks.mk
-include flow/image.mk
-include flow/views.mk

clean:
	rm -rf $(BUILD)/sim $(BUILD)/cases

# Floorplan and scan check
OPENROAD_CHECK = openroad -exit -no_init -threads 1
TILE_PLACED_ODB := build/dmw_tile/results/asap7/dmw_tile/base/3_place.odb
TOP_PLACED_ODB := build/dmw_top/results/asap7/dmw_top/base/3_place.odb

.PHONY: floorplan-check-tile floorplan-check-top floorplan-check-selftest

floorplan-check-tile:
	LEVEL=tile ODB=$(TILE_PLACED_ODB) $(OPENROAD_CHECK) scripts/check_floorplan.tcl 2>&1 | grep '^floorplan check'; exit $${PIPESTATUS[0]}

floorplan-check-top:
	LEVEL=top ODB=$(TOP_PLACED_ODB) $(OPENROAD_CHECK) scripts/check_floorplan.tcl 2>&1 | grep '^floorplan check'; exit $${PIPESTATUS[0]}

# The check must fail on a tile with a cut chain and a moved clock pin
floorplan-check-selftest:
	mkdir -p $(BUILD)/checks
	ODB=$(TILE_PLACED_ODB) BAD_ODB=$(BUILD)/checks/bad_tile.odb $(OPENROAD_CHECK) scripts/break_floorplan.tcl 2>&1 | grep '^damaged'
	LEVEL=tile ODB=$(BUILD)/checks/bad_tile.odb $(OPENROAD_CHECK) scripts/check_floorplan.tcl >$(BUILD)/checks/bad_tile.log 2>&1; \
	  status=$$?; grep '^floorplan check: FAIL' $(BUILD)/checks/bad_tile.log; \
	  if [ $$status -eq 0 ]; then echo "floorplan check: self-test FAILED, the damaged tile passed"; exit 1; fi; \
	  grep -q 'does not reach a scan output' $(BUILD)/checks/bad_tile.log && grep -q 'clk lies' $(BUILD)/checks/bad_tile.log \
	  && echo "floorplan check: self-test passed, the damaged tile failed"

# Continuous integration
# Function checks on both levels, the tile's flow through global placement
# with its checks, the early constraint checks and the floorplan check.
SIGNOFF_CI = build/signoff
CI_CORES ?= 8
TILE_SYNTH_V := build/dmw_tile/results/asap7/dmw_tile/base/1_synth.v

.PHONY: ci ci-function ci-flow ci-early

ci: model-test cases-check ci-function ci-checks ci-flow ci-early
	@echo "ci: done"

ci-function:
	signoff lock
	signoff run signoff/dmw_top.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(SIGNOFF_CI)/ci_top_function
	signoff run signoff/dmw_tile.toml --only lock,design,bench,mutants -j $(CI_CORES) --out $(SIGNOFF_CI)/ci_tile_function

# Four-state run of the RTL, and its self-test on a reset taken out
ci-checks:
	$(MAKE) check-four-state-rtl
	$(MAKE) check-four-state-selftest
	$(MAKE) check-spacing-selftest

ci-flow: tile-ci
	$(MAKE) floorplan-check-tile
	$(MAKE) floorplan-check-selftest

ci-early: tile-ci
	signoff run signoff/dmw_tile.toml --early $(TILE_PLACED_ODB) -j $(CI_CORES) --out $(SIGNOFF_CI)/ci_tile_early
	$(MAKE) top-tile-views
	$(MAKE) top-synth
	signoff run signoff/dmw_top.toml --early $(TOP_RESULTS)/1_2_yosys.v -j $(CI_CORES) --out $(SIGNOFF_CI)/ci_top_early

# Rebuild and sign off
# Every level is built to GDS from the saved stages, and each sign-off run
# and own check goes on past a failing one, so that all misses are listed.
# It runs outside CI and stops with an error when anything failed. The
# hand-off views are written into build/views and checked against flat
# timing by check-views. None is committed, so sign-off compares none.
.PHONY: signoff
signoff:
	status=0; \
	$(MAKE) tile-final || exit 1; \
	signoff run signoff/dmw_tile.toml -j 8 --out build/signoff/dmw_tile || status=1; \
	$(MAKE) top-tile-views || exit 1; \
	$(MAKE) top-final || exit 1; \
	$(MAKE) views || status=1; \
	signoff run signoff/dmw_top.toml -j 8 --out build/signoff/dmw_top || status=1; \
	for check in check-flat-timing check-skew check-scan-shift check-four-state check-spacing check-views; do \
	  $(MAKE) $$check || status=1; \
	done; \
	exit $$status
