# Placed top report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set block [ord::get_db_block]

# Measure the regions
# Rows exist only in the regions, so their area is the regions' area.
set region_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set region_area [expr {$region_area + [$box dx] * double([$box dy])}]
}
set region_area [expr {$region_area / 1e6}]

# Count the top's own cells
set cell_area 0.0
set tap_area 0.0
set cell_count 0
set flop_count 0
set buffer_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {[$master getWidth] * double([$master getHeight]) / 1e6}]
  if {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  if {[string match SDFH* [$master getName]]} {
    incr flop_count
  }
  if {[string match BUF* [$master getName]]} {
    incr buffer_count
  }
}
puts [format "report: %d top cells, %.1f um2, of which %d scan flops and %d buffers; taps %.1f um2" \
  $cell_count $cell_area $flop_count $buffer_count $tap_area]
puts [format "report: regions %.1f um2, top utilization %.1f%%" $region_area [expr {100 * $cell_area / $region_area}]]

# Count free M7 tracks over each tile
source [file join [file dirname [info script]] tile_tracks.tcl]
report_free_m7_tracks report

# Report placed timing
# Functional timing holds scan_en low as sign-off does, so its tree, which
# no functional path uses, is left out. Setup is read at the slow corner,
# hold at the fast one.
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
puts "report: setup at slow"
report_worst_slack -max -digits 1
report_tns -digits 1
puts "report: hold at fast"
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -fields {fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout
