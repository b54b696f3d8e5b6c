# Walker tile repair after the clock tree

# Read the constraints again on the built tree
# Port delays count from the mean clock arrival at the registers, which is
# known only now. The flow no longer holds SDC_FILE at this stage.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
estimate_parasitics -placement

# Free the RVT delay cells for hold
# Every scan input sits one flop from its neighbour, often on another
# gated branch, so hundreds of endpoints miss hold at FF. With BUFx2 alone
# repair stopped at its buffer limit (RSZ-0060).
# The platform's *xp* pattern also bars the HB delay cells, which do the
# same job with fewer cells.
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_R]

# Repair setup, and hold inside the tile
# Internal paths keep the hold margin, because flat timing at the top reads
# them a few ps worse. Port paths are left out of this pass by an input
# delay that meets hold, which the constraints read next put back.
set_input_delay -clock clk -min 400 [all_inputs -no_clocks]
repair_timing_helper -max_buffer_percent 40

# Repair hold on the port paths
# These need no margin here. Their input delay already assumes the least
# clock to output of the top's register, and flat timing over both levels
# checks them with the real wires. With the margin, about 900 of the 1,611
# hold endpoints were input paths and their delay cells crowded the pin edge.
read_sdc $::env(TILE_SDC)
estimate_parasitics -placement
repair_timing -hold -hold_margin 0 -max_buffer_percent 40 -verbose
detailed_placement
check_placement -verbose

# Connect the supplies of the new buffers
global_connect
