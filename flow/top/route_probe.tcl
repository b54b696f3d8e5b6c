# Control top routing probe

# Usage: run through the flow's `run` target on the placed database.
# Routes the placed top globally in a few rounds without the tree or pin
# access, to judge a floorplan by its overflow before the clock tree
# stage. The congestion report goes to the reports folder.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set report $::env(REPORTS_DIR)/route_probe_congestion.rpt
set ::global_route_congestion_report $report
source [file join [file dirname [info script]] global_route.tcl]

# Route in five rounds
global_route -congestion_iterations 5 -allow_congestion -verbose -congestion_report_file $report

# Sum the overflow by region
# The spine, the rows over the tiles within 20 um of it, the front band
# west of the array, and the rest.
set block [ord::get_db_block]
set spine_bottom [[$block getDieArea] yMin]
set spine_top [[$block getDieArea] yMax]
set array_left [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dmw_tile"} continue
  set box [$inst getBBox]
  set array_left [expr {min($array_left, [$box xMin])}]
  if {[$inst getOrient] eq "MX"} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  } else {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  }
}
set near [ord::microns_to_dbu 20]
set totals [dict create spine 0 near 0 front 0 other 0]
set stream [open $report]
while {[gets $stream line] >= 0} {
  if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x1 y1 x2 y2]} continue
  set x [ord::microns_to_dbu [expr {($x1 + $x2) / 2}]]
  set y [ord::microns_to_dbu [expr {($y1 + $y2) / 2}]]
  if {$x < $array_left} {
    dict incr totals front
  } elseif {$y >= $spine_bottom && $y <= $spine_top} {
    dict incr totals spine
  } elseif {$y >= $spine_bottom - $near && $y <= $spine_top + $near} {
    dict incr totals near
  } else {
    dict incr totals other
  }
}
close $stream
puts "route probe: gcells over capacity by region: $totals"
