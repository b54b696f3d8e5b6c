# Walker tile sign-off ECO

# Usage: run through the flow's `run` target on 5_2_route.odb, after the
# router, clean-up and ECO stages, ahead of the fill.
# Two misses of the first sign-off run are mended on the routed database.
# The rails ended at the core, so the tile's east and west edges were fed
# only from the strap pairs 12.5 um away, and the static drop reached
# 0.60% against the tile's 0.5% share. The rails are run out to the ring
# and joined to its M5 sides with the same stacks that the grid puts on
# its straps. Hold at SS missed by 4.1 ps on 16 broadcast inputs, whose
# port paths had been repaired without margin on estimated wires. The
# input buffers take the RVT flavour of their cell, which has the same
# layout, so no wire moves.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]

# Run the rails out to the ring
# A stack is copied from one that the grid built where a rail crosses a
# strap of the same net: its cuts from M2 to M5 and its M3 landing, at
# the same offsets from the crossing.
proc centre {low high} {
  return [expr {($low + $high) / 2}]
}
set m2 [$tech findLayer M2]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set sides {}
  set straps {}
  set rails {}
  set stacks {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lappend stacks $box
        continue
      }
      set layer [[$box getTechLayer] getName]
      set type [$box getWireShapeType]
      if {$layer eq "M5" && $type eq "RING" && [$box getDY] > [$box getDX]} {
        lappend sides $box
      } elseif {$layer eq "M5" && $type eq "STRIPE"} {
        lappend straps $box
      } elseif {$layer eq "M2" && $type eq "FOLLOWPIN"} {
        lappend rails $box
      } elseif {$layer eq "M3" && $type eq "DRCFILL"} {
        lappend stacks $box
      }
    }
  }
  if {[llength $sides] != 2 || ![llength $straps] || ![llength $rails]} {
    utl::error FLW 956 "signoff ECO: $net_name has [llength $sides] ring sides, [llength $straps] straps and [llength $rails] rails"
  }

  # Take the stack of the first full crossing as the template
  set template {}
  foreach rail $rails {
    set rail_y [centre [$rail yMin] [$rail yMax]]
    foreach strap $straps {
      set strap_x [centre [$strap xMin] [$strap xMax]]
      set shapes {}
      foreach box $stacks {
        set x [centre [$box xMin] [$box xMax]]
        set y [centre [$box yMin] [$box yMax]]
        if {$x < [$strap xMin] || $x > [$strap xMax] || $y < [$rail yMin] || $y > [$rail yMax]} continue
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL" || [[$via getBottomLayer] getName] ni {M2 M3 M4}} continue
          lappend shapes [list via $via [expr {$x - $strap_x}] [expr {$y - $rail_y}]]
        } else {
          lappend shapes [list pad [$box getTechLayer] [expr {[$box xMin] - $strap_x}] [expr {[$box yMin] - $rail_y}] \
            [expr {[$box xMax] - $strap_x}] [expr {[$box yMax] - $rail_y}]]
        }
      }
      if {[llength $shapes] == 4} {
        set template $shapes
        break
      }
    }
    if {[llength $template]} break
  }
  if {![llength $template]} {
    utl::error FLW 957 "signoff ECO: no crossing of a $net_name rail and strap has a full stack"
  }

  # Extend every rail to both sides and stack it there
  set swire [odb::dbSWire_create $net ROUTED]
  set count 0
  foreach rail $rails {
    set rail_y [centre [$rail yMin] [$rail yMax]]
    foreach side $sides {
      if {[$side xMax] <= [$rail xMin]} {
        odb::dbSBox_create $swire $m2 [$side xMin] [$rail yMin] [$rail xMin] [$rail yMax] FOLLOWPIN
      } elseif {[$side xMin] >= [$rail xMax]} {
        odb::dbSBox_create $swire $m2 [$rail xMax] [$rail yMin] [$side xMax] [$rail yMax] FOLLOWPIN
      } else {
        continue
      }
      set side_x [centre [$side xMin] [$side xMax]]
      foreach shape $template {
        if {[lindex $shape 0] eq "via"} {
          lassign $shape kind via dx dy
          odb::dbSBox_create $swire $via [expr {$side_x + $dx}] [expr {$rail_y + $dy}] STRIPE
        } else {
          lassign $shape kind layer x1 y1 x2 y2
          odb::dbSBox_create $swire $layer [expr {$side_x + $x1}] [expr {$rail_y + $y1}] \
            [expr {$side_x + $x2}] [expr {$rail_y + $y2}] DRCFILL
        }
      }
      incr count
    }
  }
  puts "signoff ECO: $net_name rails joined to the ring at $count crossings"
}

# Slow the input buffers
# On the flow's own extraction this leaves 59 of 361 input endpoints
# under their hold at -1.1 ps, from -7.2 ps, which reads about 3 ps worse
# than sign-off did. Setup on the input paths keeps over 300 ps.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match input* [$inst getName]] || ![string match *_ASAP7_75t_L $master]} continue
  set slower [[ord::get_db] findMaster [string map {_ASAP7_75t_L _ASAP7_75t_R} $master]]
  if {$slower eq "NULL"} {
    utl::error FLW 958 "signoff ECO: no RVT flavour of $master"
  }
  $inst swapMaster $slower
  incr swapped
}
puts "signoff ECO: $swapped input buffers swapped to RVT"

# Remove the wires of nets that earlier attempts found without pin access
set blocked_file $::env(RESULTS_DIR)/5_2_signoff_eco_nets.txt
set blocked {}
if {[file exists $blocked_file]} {
  set stream [open $blocked_file]
  set blocked [lsort -unique [split [string trim [read $stream]] "\n"]]
  close $stream
}
foreach name $blocked {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 982 "signoff ECO: no net $name"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "signoff ECO: wires of [llength $blocked] nets without pin access removed"

# Route again
# The router checks the kept wires against the new supply shapes and
# repairs what meets them. It can stop on a pin that the kept wires leave
# without an access point (DRT-1231). That pin's net is then noted, and
# the next attempt removes its wires first.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_route_signoff_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1}]} {
  set stream [open $::env(LOG_DIR)/5_2_signoff_eco.log]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $stream]]
  close $stream
  if {![llength $pins]} {
    utl::error FLW 983 "signoff ECO: the router stopped, and not for a pin without access"
  }
  set pin [lindex $pins end]
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 $slash-1]]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} [string range $pin 0 $slash-1]]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 984 "signoff ECO: no instance for pin $pin"
  }
  set net [[$inst findITerm [string range $pin $slash+1 end]] getNet]
  set stream [open $blocked_file a]
  puts $stream [$net getName]
  close $stream
  utl::error FLW 985 "signoff ECO: $pin has no access point, so net [$net getName] is added for the next attempt"
}
check_power_grid -net VDD
check_power_grid -net VSS
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
