# Walker tile routing ECO

# Usage: run through the flow's `run` target on 5_2_route.odb, after the
# clean-up stage has left markers in 5_route_cleanup_drc.rpt.
# The router's last markers all lie beside the first pair of M5 straps at
# the pin edge, between signal wires and the supply stacks from M2 to M5
# there. Those stacks are taken out, so the rails of the rows beside the
# pin edge are fed from the other pairs, and the nets of the markers are
# routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set block [ord::get_db_block]

# Find the window around the markers
set report $::env(REPORTS_DIR)/5_route_cleanup_drc.rpt
set names {}
set xs {}
set ys {}
set stream [open $report]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
    foreach source [split [string trim $sources]] {
      if {[regexp {^net:(.+)$} $source -> name]} {
        lappend names $name
      }
    }
  }
  if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x1 y1 x2 y2]} {
    lappend xs $x1 $x2
    lappend ys $y1 $y2
  }
}
close $stream
if {![llength $xs]} {
  utl::error FLW 941 "route ECO: no marker in $report"
}
# The window stays inside the core, clear of the ring's M4 side.
set margin 0.6
set core [$block getCoreArea]
set window [list \
  [ord::microns_to_dbu [expr {[tcl::mathfunc::min {*}$xs] - $margin}]] \
  [expr {max([ord::microns_to_dbu [expr {[tcl::mathfunc::min {*}$ys] - $margin}]], [$core yMin])}] \
  [ord::microns_to_dbu [expr {[tcl::mathfunc::max {*}$xs] + $margin}]] \
  [ord::microns_to_dbu [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]]
puts "route ECO: [llength [lsort -unique $names]] nets, window [lmap v $window { ord::dbu_to_microns $v }] um"

# Take out the supply stacks in the window
# The cuts between M2 and M5 go with their M3 and M4 landings, so the M1
# and M2 rails and the M5 straps stay whole.
set removed 0
lassign $window x1 y1 x2 y2
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMax] < $x1 || [$box xMin] > $x2 || [$box yMax] < $y1 || [$box yMin] > $y2} continue
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[[$via getBottomLayer] getName] ni {M2 M3 M4}} continue
      } elseif {[[$box getTechLayer] getName] ni {M3 M4}} {
        continue
      }
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
puts "route ECO: $removed supply shapes removed between M2 and M5"

# Remove the wires of the markers' nets
set ripped 0
foreach name [lsort -unique $names] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    utl::error FLW 942 "route ECO: no net $name"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr ripped
  }
}
puts "route ECO: wires of $ripped signal nets removed"

# Route them again
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
check_power_grid -net VDD
check_power_grid -net VSS
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
