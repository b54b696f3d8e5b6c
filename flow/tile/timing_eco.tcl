# Walker tile timing ECO

# Usage: run through the flow's `run` target on 5_2_signoff_eco.odb, the
# routed tile after the sign-off ECO, ahead of the fill, once
# timing_eco_extract.tcl has written its parasitics to
# 5_2_timing_eco_before.spef. It writes 5_2_route.odb.
# Sign-off of the routed tile missed hold by 2.5 ps on three broadcast
# inputs and the 320 ps slew limit on four pins at SS. The port paths had
# been repaired for hold without margin on estimated wires, and the flow's
# own extraction reads hold 2 to 3 ps better than sign-off's. Flat timing
# at the top reads hold inside a block a few ps worse again.
# The repair keeps to cells that fit where they stand. A first try with
# the resizer's own repair put in 19 hold buffers and resized 3 cells,
# legalized them and routed them from an incremental global route: the
# detailed router's first pass left 2,234 markers and the fourteenth 644,
# at up to 12 minutes a pass on 4 threads, and the try was stopped.
# Instead:
# - a driver whose load's slew is within 10% of the limit takes the next
#   faster flavour of its cell, which has the same layout;
# - an input buffer whose hold is short takes the smallest delay cell that
#   gives the margin; HB1 and HB2 are no wider than BUFx2, so only its own
#   two nets are routed again;
# - a register that launches a short hold path inside the tile takes the
#   RVT flavour of its cell where its setup keeps the floor below.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_signoff_eco.odb 5_1_grt.sdc
set block [ord::get_db_block]

# Hold keeps this many ps at either corner on the extracted wires, slew
# this share below the limit, and setup at least this many ps where a
# cell is slowed.
set hold_margin 6
set slew_share 0.9
set setup_floor 60

# Read the extracted wires into every corner
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_timing_eco_before.spef
}

proc eco_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 990 "timing ECO: no cell $name"
  }
  return $master
}

# Worst hold and setup slack through a cell's output
proc eco_output_slack {inst kind} {
  set worst INF
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set slack [get_property $pin $kind]
    if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# Faster flavours for slew
# The Liberty limit of 320 ps binds at SS. A limit of 0.9 of it is set
# for this session alone, and each load pin over it has its driver moved
# one flavour faster, RVT to LVT or LVT to SLVT.
set limit [expr {$slew_share * 320}]
set_max_transition $limit [current_design]
set report $::env(REPORTS_DIR)/5_route_timing_eco_slew.rpt
report_check_types -max_slew -violators > $report
set stream [open $report]
set lines [split [read $stream] "\n"]
close $stream
set faster {}
foreach line $lines {
  if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> load]} continue
  set net [get_nets -of_objects [get_pins $load]]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    set master [[$inst getMaster] getName]
    if {[string match *_ASAP7_75t_R $master]} {
      set swap [string map {_ASAP7_75t_R _ASAP7_75t_L} $master]
    } elseif {[string match *_ASAP7_75t_L $master]} {
      set swap [string map {_ASAP7_75t_L _ASAP7_75t_SL} $master]
    } else {
      utl::warn FLW 991 "timing ECO: no faster flavour of $master for [$inst getName]"
      continue
    }
    if {[dict exists $faster [$inst getName]]} continue
    eco_master $swap
    replace_cell [$inst getName] $swap
    dict set faster [$inst getName] "$master to $swap"
  }
}
dict for {name change} $faster {
  puts "timing ECO: slew, $name $change"
}
report_check_types -max_slew -violators

# Delay cells for input buffers
# Every input buffer whose output holds less than the margin takes the
# first of HB1 and HB2 that gives it, as long as setup keeps the floor.
# These replace it in place, so its two nets are routed again.
set rerouted {}
set delayed 0
foreach inst [$block getInsts] {
  if {![string match input* [$inst getName]] || [[$inst getMaster] getName] ne "BUFx2_ASAP7_75t_R"} continue
  set hold [eco_output_slack $inst slack_min]
  if {$hold eq "INF" || $hold >= $hold_margin} continue
  set name [$inst getName]
  set chosen BUFx2_ASAP7_75t_R
  foreach delay {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R} {
    eco_master $delay
    replace_cell $name $delay
    set new_hold [eco_output_slack $inst slack_min]
    set new_setup [eco_output_slack $inst slack_max]
    if {$new_setup < $setup_floor} break
    set chosen $delay
    if {$new_hold >= $hold_margin} break
  }
  replace_cell $name $chosen
  if {$chosen eq "BUFx2_ASAP7_75t_R"} {
    utl::warn FLW 992 "timing ECO: no delay cell for $name keeps setup"
    continue
  }
  incr delayed
  puts [format "timing ECO: hold, %s to %s, %.2f ps to %.2f ps" $name $chosen $hold [eco_output_slack $inst slack_min]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set rerouted [$net getName] 1
    }
  }
}

# Slower registers for paths inside the tile
# A path that starts at a register and holds less than the margin has
# that register moved to its RVT flavour, which has the same layout, as
# long as setup from it keeps the floor.
set slowed 0
foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1] {
  set start [get_property $path_end startpoint]
  if {[string first / [get_full_name $start]] < 0} continue
  set inst [sta::sta_to_db_inst [get_cells -of_objects $start]]
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![string match SDF*_ASAP7_75t_L $master]} continue
  set hold [get_property $path_end slack]
  set swap [string map {_ASAP7_75t_L _ASAP7_75t_R} $master]
  eco_master $swap
  replace_cell $name $swap
  if {[eco_output_slack $inst slack_max] < $setup_floor} {
    replace_cell $name $master
    continue
  }
  incr slowed
  puts [format "timing ECO: hold, %s to %s, path %.2f ps" $name $swap $hold]
}
puts "timing ECO: [dict size $faster] drivers faster for slew, $delayed input buffers to delay cells, $slowed registers to RVT"
foreach corner $::env(CORNERS) {
  puts "timing ECO: after the swaps, $corner corner"
  report_check_types -scenes $corner -max_delay -min_delay -format slack_only
}
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end

# Remove the wires of the delay cells' nets
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set ripped 0
foreach name [dict keys $rerouted] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr ripped
  }
}
puts "timing ECO: wires of $ripped nets removed"

# Nets that the router's report names, as the clean-up stage reads them
proc eco_marker_nets {report} {
  set names {}
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
    foreach source [split [string trim $sources]] {
      if {[regexp {^net:(.+)$} $source -> name]} {
        lappend names $name
      }
    }
  }
  close $stream
  return [lsort -unique $names]
}

proc eco_remove_wires {names} {
  set block [ord::get_db_block]
  set removed 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      utl::error FLW 987 "timing ECO: no net $name"
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  return $removed
}

# Route, and where the router stops on a pin that kept wires leave
# without an access point (DRT-1231), remove that net's wires too and
# route again, at most five times.
proc eco_route {report iterations} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 6} {incr attempt} {
    if {![catch {detailed_route -output_drc $report -droute_end_iter $iterations -verbose 1}]} {
      return
    }
    set stream [open $::env(LOG_DIR)/5_2_timing_eco.log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $stream]]
    close $stream
    if {![llength $pins] || $attempt == 6} {
      utl::error FLW 988 "timing ECO: the router stopped, and not for a pin without access, or six times"
    }
    set pin [lindex $pins end]
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 $slash-1]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} [string range $pin 0 $slash-1]]]
    }
    if {$inst eq "NULL"} {
      utl::error FLW 989 "timing ECO: no instance for pin $pin"
    }
    set net [[$inst findITerm [string range $pin $slash+1 end]] getNet]
    eco_remove_wires [list [$net getName]]
    puts "timing ECO: $pin has no access point, so the wires of [$net getName] are removed"
  }
}

set report $::env(REPORTS_DIR)/5_route_timing_eco_drc.rpt
eco_route $report $::env(DETAILED_ROUTE_END_ITERATION)

# Clear what is left
# As in the clean-up stage, the nets of the router's last markers are
# routed again, at most three times.
for {set round 1} {$round <= 3} {incr round} {
  set names [eco_marker_nets $report]
  if {![llength $names]} break
  puts "timing ECO: clean-up round $round, wires of [eco_remove_wires $names] of [llength $names] nets removed"
  eco_route $report 16
}

check_power_grid -net VDD
check_power_grid -net VSS
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
