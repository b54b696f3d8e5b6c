# Control top stacks over the tiles

set block [ord::get_db_block]
source [file join [file dirname [info script]] tile_tracks.tcl]

# Collect the stacks from M8 to the tiles' M5
# Each stack is the set of cuts between M5 and M8 at one place on one
# supply net, with its M6 and M7 landings. The grid has no other shapes
# on M6 and M7.
set stack_layers {M5 M6 M7 M8}
set cuts {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[[$via getBottomLayer] getName] ni $stack_layers || [[$via getTopLayer] getName] ni $stack_layers} continue
      } elseif {[[$box getTechLayer] getName] ni {M6 M7}} {
        continue
      }
      lappend cuts [list $box $net [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
    }
  }
}

# Keep the middle pair of stacks over each tile
# The tile's M5 straps stand in three pairs, and stacks on all of them
# took 18 of the 607 M7 tracks over a tile. Only the pair nearest the
# tile's middle keeps its stacks, and the tile's rails carry the supply
# out to its outer pairs.
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dmw_tile"} continue
  set tile [$inst getBBox]
  set middle [expr {([$tile xMin] + [$tile xMax]) / 2}]
  set over {}
  foreach cut $cuts {
    lassign $cut box net x y1 y2
    if {$x > [$tile xMin] && $x < [$tile xMax] && $y1 >= [$tile yMin] && $y2 <= [$tile yMax]} {
      lappend over $cut
    }
  }
  set keep {}
  foreach net {VDD VSS} {
    set nearest ""
    foreach cut $over {
      if {[lindex $cut 1] ne $net} continue
      set distance [expr {abs([lindex $cut 2] - $middle)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set column [lindex $cut 2]
      }
    }
    if {$nearest ne ""} {
      lappend keep [list $net $column]
    }
  }
  set tolerance [ord::microns_to_dbu 0.06]
  foreach cut $over {
    set kept 0
    foreach column $keep {
      if {[lindex $column 0] eq [lindex $cut 1] && abs([lindex $column 1] - [lindex $cut 2]) <= $tolerance} {
        set kept 1
      }
    }
    if {!$kept} {
      odb::dbSBox_destroy [lindex $cut 0]
      incr removed
    }
  }
}
puts "tile stacks: $removed cuts and landings removed outside the middle strap pair of each tile"
report_free_m7_tracks "tile stacks"
