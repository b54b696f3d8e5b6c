# Spine bus repeaters

# Every bus bit that reaches eight tiles or more (the broadcast block and
# the dispatch record) is cut into one chain of repeaters along the middle of the
# spine, one repeater for each column of tiles, and the tiles of a column
# hang on that column's repeater. The upper and lower tiles of a column
# face each other across the spine, so a Steiner tree of the whole net
# runs one trunk along each row's pin edge and takes two horizontal
# tracks of the spine for each bit. The chain takes one and drops to both
# rows from the spine's middle. The chain nets are kept from the
# resizer's buffering, which would bring back the two trunks. The chains
# are cut before global placement, which places the repeaters.
set block [ord::get_db_block]
set repeater_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
if {$repeater_master eq "NULL"} {
  utl::error FLW 945 "bus repeaters: no BUFx4f_ASAP7_75t_L master"
}

# Find the spine's middle from the two rows
set spine_bottom [[$block getDieArea] yMin]
set spine_top [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dmw_tile"} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  } else {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  }
}
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]

# Collect the bus bits that reach eight tiles or more
# Nets from ports (the clock and scan_en) are left to their own trees.
# Single controls such as start are left to the resizer, since a chain
# of nine repeaters is too slow for the start pin's early setup (start
# missed by 107.1 ps at placement in its chain), and two tracks more
# do not matter.
set bus_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} continue
  set tile_pins 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "dmw_tile" && [$iterm isInputSignal]
        && [string match {*\[*\]} [[$iterm getMTerm] getName]]} {
      incr tile_pins
    }
  }
  if {$tile_pins >= 8} {
    lappend bus_nets $net
  }
}
puts "bus repeaters: [llength $bus_nets] bus bits reach eight tiles or more"

# Cut each net into a chain
# Columns are the tiles' west edges. The chain starts at the column next
# to the driver and runs both ways from it, so that no stretch of the
# spine carries the same bit twice. Drivers that are not placed yet count
# as west of the array, where the front band feeds the spine.
# Chains that all started at the array's middle column, fed by a spine
# stage set there after global placement, brought tile 15 five repeaters
# nearer, but the stage and its buses packed the split to 80 to 89% of
# its area on the global routes and the detailed router did not converge
# there (run dmw_top-order, flow of commits b6b7929 to d73fa31, whose
# spine_stages.tcl stays in the tree unused).
set repeater_count 0
set chain_nets {}
foreach net $bus_nets {
  set driver ""
  set columns [dict create]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[[$inst getMaster] getName] eq "dmw_tile"} {
      dict lappend columns [[$inst getBBox] xMin] $iterm
    }
  }
  if {$driver eq ""} {
    utl::error FLW 946 "bus repeaters: [$net getName] has no driving cell"
  }
  lassign [$driver getLocation] driver_x driver_y
  set column_x [lsort -integer [dict keys $columns]]
  set first 0
  foreach x $column_x {
    if {$x < $driver_x} {
      incr first
    }
  }
  set first [expr {min($first, [llength $column_x] - 1)}]
  set east [lrange $column_x $first end]
  set west [lreverse [lrange $column_x 0 [expr {$first - 1}]]]

  foreach direction [list $east $west] {
    set feed $net
    foreach x $direction {
      set pins [dict get $columns $x]
      lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
      set name "bus_repeater_$repeater_count"
      set repeater [odb::dbInst_create $block $repeater_master $name]
      set chain_net [odb::dbNet_create $block "${name}_net"]
      [$repeater findITerm A] connect $feed
      [$repeater findITerm Y] connect $chain_net
      foreach pin $pins {
        $pin disconnect
        $pin connect $chain_net
      }
      $repeater setLocation $pin_x $spine_middle
      $repeater setPlacementStatus PLACED
      lappend chain_nets $chain_net
      set feed $chain_net
      incr repeater_count
    }
  }
}
foreach chain_net $chain_nets {
  $chain_net setDoNotTouch 1
}

puts "bus repeaters: $repeater_count repeaters placed along the spine's middle"
