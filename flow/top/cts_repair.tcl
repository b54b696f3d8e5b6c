# Control top repair after the clock tree

source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] row_moves.tcl]

# Read the constraints again on the built tree
# Port delays count from the mean clock arrival at the registers, which is
# known only now. The flow no longer holds SDC_FILE at this stage.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# Buffer the nets that the tree changed
# Each copy of a clock gate loads its enable and test enable, so the
# enable nets now reach across the die, which left one gate's enable
# 1.1 ns slower than before the split. Wires over 80 um get their buffers
# here already, on the placement's estimates, because the same repair on
# the global routes took 57 minutes for 5,162 buffers (run
# dmw_top-closure).
repair_design -max_wire_length 80 -verbose

# Free the RVT delay cells for hold
# The platform's *xp* pattern bars the HB delay cells, which fix hold with
# fewer cells than BUFx2.
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_R]

# Leave scan enable out of setup repair
# The flow leaves scan_en free, so that shift paths get hold repair, but
# its tree of some 15,000 loads takes about 2 ns at the slow corner and
# would hold setup repair on every SE pin at the compute period.
# Sign-off holds it at 0 in functional mode, and the shift mode's 10 ns
# period gives the tree its time, so its setup is left out of the repair
# and the exception is taken off again after it.
set_false_path -setup -from [get_ports scan_en]

# Repair setup and hold at both corners
repair_timing_helper
unset_path_exceptions -setup -from [get_ports scan_en]
move_onto_rows "cts repair"
detailed_placement
check_placement -verbose

# Connect the supplies of the new cells
global_connect

# Report timing on the built tree
report_functional_timing "cts repair"
report_clock_figures
