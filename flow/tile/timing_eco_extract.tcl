# Walker tile timing ECO: extraction

# Usage: run through the flow's `run` target with ECO_SOURCE, a routed
# database in the results folder, and ECO_SPEF, the parasitics to write
# there. Prints slack at each corner and the slew and capacitance misses.
# The extraction has a session of its own: run in the ECO's session, it
# left the detailed router 186,937 markers in its first pass on a tile
# that routes with a few hundred.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_SOURCE) 5_1_grt.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/$::env(ECO_SPEF)
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
foreach corner $::env(CORNERS) {
  puts "timing ECO: $::env(ECO_SOURCE), $corner corner"
  report_check_types -scenes $corner -max_delay -min_delay -format slack_only
}
report_check_types -max_slew -max_capacitance -violators
