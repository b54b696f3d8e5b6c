# Walker tile routing clean-up

# Usage: run through the flow's `run` target after 5_2_route.odb exists.
# Reroutes the signal nets that the detailed router's last report names,
# and writes 5_2_route.odb again. Supply nets keep their wires.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

# Find the nets in the last report
set report $::env(REPORTS_DIR)/5_route_drc.rpt
set names {}
set stream [open $report]
while {[gets $stream line] >= 0} {
  if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
  foreach source $sources {
    if {[regexp {^net:(.+)$} $source -> name]} {
      lappend names [string map {\\ {}} $name]
    }
  }
}
close $stream
set names [lsort -unique $names]
puts "route clean-up: [llength $names] nets in $report"

# Remove their wires
set block [ord::get_db_block]
set removed 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 931 "route clean-up: no net $name"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "route clean-up: wires of $removed signal nets removed"

# Route them again
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_cleanup_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
