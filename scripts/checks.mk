# Own checks beside sign-off

CHECKS_WORK := build/checks
CHECK_THREADS ?= 2
CHECK_TIMEOUT ?= 3600
CHECK_SDC ?= constraints/dmw_top.sdc

# Final results of both levels
CHECK_TILE_RESULTS ?= build/dmw_tile/results/asap7/dmw_tile/base
CHECK_TOP_RESULTS ?= build/dmw_top/results/asap7/dmw_top/base
CHECK_TILE_NETLIST ?= $(CHECK_TILE_RESULTS)/6_final.v
CHECK_TILE_SPEF ?= $(CHECK_TILE_RESULTS)/6_final.spef
CHECK_TOP_NETLIST ?= $(CHECK_TOP_RESULTS)/6_final.v
CHECK_TOP_SPEF ?= $(CHECK_TOP_RESULTS)/6_final.spef

CHECK_STA = timeout $(CHECK_TIMEOUT) sta -no_init -exit -threads $(CHECK_THREADS)
CHECK_FLAT_INPUTS = TOP_NETLIST=$(CHECK_TOP_NETLIST) TILE_NETLIST=$(CHECK_TILE_NETLIST) \
	TOP_SPEF=$(CHECK_TOP_SPEF) TILE_SPEF=$(CHECK_TILE_SPEF) SDC=$(CHECK_SDC)
CHECK_SRAM_MODELS = --model tb/models/fakeram7_256x256.v --model tb/models/fakeram7_64x256.v
CHECK_TILE_GDS ?= $(CHECK_TILE_RESULTS)/6_final.gds
CHECK_TOP_GDS ?= $(CHECK_TOP_RESULTS)/6_final.gds
# A Python with the klayout module: PYTHON_EXE where it is set, or python3
CHECK_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

.PHONY: checks check-selftests check-flat-timing check-skew check-scan-shift check-four-state \
	check-four-state-rtl check-flat-timing-selftest check-skew-selftest check-scan-shift-selftest \
	check-four-state-selftest check-spacing check-spacing-selftest

checks: check-flat-timing check-skew check-scan-shift check-four-state check-spacing

check-selftests: check-flat-timing-selftest check-skew-selftest check-scan-shift-selftest check-four-state-selftest \
	check-spacing-selftest

# Stop on a missing input
define check-files
	@for file in $(1); do test -s $$file || { echo "checks: missing $$file"; exit 1; }; done
endef

# Run a flat script at both corners
# Each corner has a session of its own. A corner passes only on its PASS
# line, so a crash or a time-out fails it.
define check-corners
	@mkdir -p $(3)
	@status=0; for corner in slow fast; do \
	  $(CHECK_FLAT_INPUTS) CORNER=$$corner REPORT_DIR=$(3)/$$corner \
	    $(CHECK_STA) $(1) 2>&1 | tee $(3)/$$corner.log | grep --line-buffered "^$(2):"; \
	  grep -q "^$(2): $$corner PASS$$" $(3)/$$corner.log || status=1; \
	done; exit $$status
endef

# Flat timing at SS and FF
check-flat-timing:
	$(call check-files,$(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST) $(CHECK_TOP_SPEF) $(CHECK_TILE_SPEF))
	$(call check-corners,scripts/flat_timing.tcl,flat timing,$(CHECKS_WORK)/flat_timing)

# Clock arrival at every flop and SRAM at SS and FF
check-skew:
	$(call check-files,$(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST) $(CHECK_TOP_SPEF) $(CHECK_TILE_SPEF))
	$(call check-corners,scripts/clock_skew.tcl,clock skew,$(CHECKS_WORK)/clock_skew)

# Shift through every chain of the tile, then of the top with its tiles
check-scan-shift:
	$(call check-files,$(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST))
	python3 scripts/scan_shift.py run --netlist $(CHECK_TILE_NETLIST) --top dmw_tile \
	  --clock clk --hold scan_en=1 --hold rst_n=1 --timeout $(CHECK_TIMEOUT) --out $(CHECKS_WORK)/scan_shift/tile
	python3 scripts/scan_shift.py run --netlist $(CHECK_TOP_NETLIST) --netlist $(CHECK_TILE_NETLIST) \
	  $(CHECK_SRAM_MODELS) --top dmw_top --clock clk --clock ring_clk --hold scan_en=1 --hold rst_n=1 \
	  --hold ring_rst_n=1 --timeout $(CHECK_TIMEOUT) --out $(CHECKS_WORK)/scan_shift/top

# Four-state runs of the RTL and of both final netlists
check-four-state:
	$(call check-files,$(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST))
	python3 scripts/four_state.py --rtl --netlist $(CHECK_TOP_NETLIST) --netlist $(CHECK_TILE_NETLIST) \
	  --timeout $(CHECK_TIMEOUT) --out $(CHECKS_WORK)/four_state

check-four-state-rtl:
	python3 scripts/four_state.py --rtl --timeout $(CHECK_TIMEOUT) --out $(CHECKS_WORK)/four_state

# Flat timing must fail with a multicycle path on the stall copies
CHECK_BAD_SDC := $(CHECKS_WORK)/flat_timing_selftest/stall_multicycle.sdc
check-flat-timing-selftest:
	$(call check-files,$(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST) $(CHECK_TOP_SPEF) $(CHECK_TILE_SPEF))
	@mkdir -p $(CHECKS_WORK)/flat_timing_selftest
	@{ cat $(CHECK_SDC); echo 'set_multicycle_path 2 -setup -from [get_cells u_collect.g_stall*]'; } > $(CHECK_BAD_SDC)
	@echo "flat timing self-test: a two-cycle path from the stall copies, slow corner"
	@$(CHECK_FLAT_INPUTS) SDC=$(CHECK_BAD_SDC) CORNER=slow REPORT_DIR=$(CHECKS_WORK)/flat_timing_selftest/slow \
	  $(CHECK_STA) scripts/flat_timing.tcl > $(CHECKS_WORK)/flat_timing_selftest/slow.log 2>&1; \
	  status=$$?; log=$(CHECKS_WORK)/flat_timing_selftest/slow.log; \
	  grep "^flat timing: MISS" $$log; \
	  if [ $$status -eq 0 ]; then echo "flat timing self-test: FAIL, the bad constraints passed"; exit 1; fi; \
	  if grep -q "set_multicycle_path .* can cover stall paths" $$log && grep -q "stall setup has .* not single-cycle" $$log; \
	  then echo "flat timing self-test: pass, the multicycle path on the stall copies was caught"; \
	  else echo "flat timing self-test: FAIL, the multicycle path was not named"; exit 1; fi

# Clock skew must fail with the SRAM clocks behind twelve more buffers
check-skew-selftest:
	$(call check-files,$(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST) $(CHECK_TOP_SPEF) $(CHECK_TILE_SPEF))
	@mkdir -p $(CHECKS_WORK)/clock_skew_selftest
	@$(CHECK_FLAT_INPUTS) SRAM_CLOCK_DETOUR=12 CORNER=slow REPORT_DIR=$(CHECKS_WORK)/clock_skew_selftest/slow \
	  $(CHECK_STA) scripts/clock_skew.tcl > $(CHECKS_WORK)/clock_skew_selftest/slow.log 2>&1; \
	  status=$$?; log=$(CHECKS_WORK)/clock_skew_selftest/slow.log; \
	  grep "^clock skew: self-test\|^clock skew: MISS" $$log; \
	  if [ $$status -eq 0 ]; then echo "clock skew self-test: FAIL, the detoured SRAM clocks passed"; exit 1; fi; \
	  if [ $$(grep -c "/clk is .* from the top flops. mean, over 30 ps" $$log) -eq 3 ]; \
	  then echo "clock skew self-test: pass, every detoured SRAM clock was caught"; \
	  else echo "clock skew self-test: FAIL, the SRAM clocks were not named"; exit 1; fi

# Scan shift must fail on a tile with one chain cut halfway
check-scan-shift-selftest:
	$(call check-files,$(CHECK_TILE_NETLIST))
	@mkdir -p $(CHECKS_WORK)/scan_shift_selftest
	python3 scripts/scan_shift.py cut --netlist $(CHECK_TILE_NETLIST) --top dmw_tile --chain 1 \
	  --out $(CHECKS_WORK)/scan_shift_selftest/tile_cut.v
	@python3 scripts/scan_shift.py run --netlist $(CHECKS_WORK)/scan_shift_selftest/tile_cut.v --top dmw_tile \
	  --clock clk --hold scan_en=1 --hold rst_n=1 --timeout $(CHECK_TIMEOUT) --out $(CHECKS_WORK)/scan_shift_selftest \
	  > $(CHECKS_WORK)/scan_shift_selftest/run.log 2>&1; \
	  status=$$?; log=$(CHECKS_WORK)/scan_shift_selftest/run.log; \
	  grep "^scan shift: chain\|^scan shift: trace\|FAIL" $$log; \
	  if [ $$status -eq 0 ]; then echo "scan shift self-test: FAIL, the cut chain passed"; exit 1; fi; \
	  if grep -q "^scan shift: trace chain 1: chain 1 reaches nothing further" $$log \
	    && grep -q "^scan shift: chain 1: FAIL" $$log && grep -q "^scan shift: chain 0: pass" $$log; \
	  then echo "scan shift self-test: pass, the cut chain failed in the trace and in the simulation"; \
	  else echo "scan shift self-test: FAIL, the cut was not found where it was made"; exit 1; fi

# Spacing of M1 to M3 at every edge length, over each level's whole GDS
# The script is the one that sign-off runs as an own deck. Both levels are
# run, and the target fails if either does.
check-spacing:
	@status=0; \
	$(CHECK_PYTHON) scripts/check_spacing.py run --gds $(CHECK_TILE_GDS) --top dmw_tile --threads $(CHECK_THREADS) \
	  --timeout $(CHECK_TIMEOUT) --out $(CHECKS_WORK)/spacing/tile || status=1; \
	$(CHECK_PYTHON) scripts/check_spacing.py run --gds $(CHECK_TOP_GDS) --top dmw_top --threads $(CHECK_THREADS) \
	  --timeout $(CHECK_TIMEOUT) --out $(CHECKS_WORK)/spacing/top || status=1; \
	exit $$status

# Spacing check must fail on gaps of 12 nm, pass at 18 nm and fail without a layout
check-spacing-selftest:
	$(CHECK_PYTHON) scripts/check_spacing.py selftest --out $(CHECKS_WORK)/spacing_selftest

# Four-state run must fail on RTL with one reset removed
check-four-state-selftest:
	python3 scripts/four_state.py --selftest --timeout $(CHECK_TIMEOUT) --out $(CHECKS_WORK)/four_state_selftest
