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
  # Split on blanks, since a list would drop the escapes of bus brackets
  foreach source [split [string trim $sources]] {
    if {[regexp {^net:(.+)$} $source -> name]} {
      lappend names $name
    }
  }
}
close $stream

# Add the nets that earlier attempts found without pin access
set blocked_file $::env(RESULTS_DIR)/5_2_cleanup_nets.txt
if {[file exists $blocked_file]} {
  set stream [open $blocked_file]
  lappend names {*}[split [string trim [read $stream]] "\n"]
  close $stream
}
set names [lsort -unique $names]
puts "route clean-up: [llength $names] nets in $report and earlier attempts"

# Remove their wires
set block [ord::get_db_block]
set removed 0
foreach name $names {
  # Find the net as the report spells it, or without its escapes
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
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
# The router can stop on a pin of an untouched net that the kept wires
# leave without an access point (DRT-1231). That net is then noted, and
# the next attempt removes its wires too.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_route_cleanup_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1}]} {
  set stream [open $::env(LOG_DIR)/5_2_cleanup.log]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $stream]]
  close $stream
  if {![llength $pins]} {
    utl::error FLW 932 "route clean-up: the router stopped, and not for a pin without access"
  }
  set pin [lindex $pins end]
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 $slash-1]]
  if {$inst eq "NULL"} {
    utl::error FLW 933 "route clean-up: no instance for pin $pin"
  }
  set net [[$inst findITerm [string range $pin $slash+1 end]] getNet]
  set stream [open $blocked_file a]
  puts $stream [$net getName]
  close $stream
  utl::error FLW 934 "route clean-up: $pin has no access point, so net [$net getName] is added for the next attempt"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
