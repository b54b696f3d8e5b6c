# Control top repair on the global routes

# Leave scan enable out of setup repair
# As after the tree, the shift mode's period gives its tree the time.
set_false_path -setup -from [get_ports scan_en]
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_R]

# Repair on the global routes' parasitics
global_route -start_incremental
estimate_parasitics -global_routing
repair_design_helper
repair_timing_helper
unset_path_exceptions -setup -from [get_ports scan_en]

# Legalize with the placement stage's reach
# Repair puts buffers of long nets over the tiles, up to 45 um from the
# nearest row, which the default reach of 27 um cannot bring back
# (DPL-0036 on three of them). The placement stage's setting is not
# passed to this stage.
detailed_placement -max_displacement {60 60}
check_placement -verbose
global_route -end_incremental -allow_congestion -congestion_report_file $::global_route_congestion_report
global_connect
estimate_parasitics -global_routing

# Repair once more on the new routes
# Legalization and the new routes left two SRAM data inputs short of
# hold by up to 12 ps, since the macros ask 50 ps of hold.
global_route -start_incremental
set_false_path -setup -from [get_ports scan_en]
repair_timing_helper
unset_path_exceptions -setup -from [get_ports scan_en]
detailed_placement -max_displacement {60 60}
check_placement -verbose
global_route -end_incremental -allow_congestion -congestion_report_file $::global_route_congestion_report
global_connect
estimate_parasitics -global_routing

# Write the guides again
# The flow wrote them before this hook, from the routes ahead of repair.
write_guides $::env(RESULTS_DIR)/route.guide
