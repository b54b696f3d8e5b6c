# Free M7 tracks over the tiles

# Count the free M7 tracks over each tile
# A track is taken where a power stack's M7 landing lies across it, with
# the wire's half width and spacing either side. The result maps each
# tile to its free and total track count.
proc free_m7_tracks {} {
  set block [ord::get_db_block]
  set m7 [[ord::get_db_tech] findLayer M7]
  set tracks [[$block findTrackGrid $m7] getGridX]
  set landings {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[[$via getTopLayer] getName] eq "M7" || [[$via getBottomLayer] getName] eq "M7"} {
          lappend landings [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
      }
    }
  }
  set clearance [ord::microns_to_dbu 0.048]
  set counts [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dmw_tile"} continue
    set tile [$inst getBBox]
    set taken {}
    foreach landing $landings {
      lassign $landing x1 x2 y1 y2
      if {$y2 < [$tile yMin] || $y1 > [$tile yMax] || $x2 < [$tile xMin] || $x1 > [$tile xMax]} continue
      foreach track $tracks {
        if {$track >= $x1 - $clearance && $track <= $x2 + $clearance} {
          dict set taken $track 1
        }
      }
    }
    set total 0
    foreach track $tracks {
      if {$track > [$tile xMin] && $track < [$tile xMax]} {
        incr total
      }
    }
    dict set counts [$inst getName] [list [expr {$total - [dict size $taken]}] $total]
  }
  return $counts
}

# Report the tile with the fewest free tracks
proc report_free_m7_tracks {prefix} {
  set fewest ""
  dict for {tile count} [free_m7_tracks] {
    if {$fewest eq "" || [lindex $count 0] < [lindex $fewest 0]} {
      set fewest [concat $count [list $tile]]
    }
  }
  puts "$prefix: fewest free M7 tracks over a tile: [lindex $fewest 0] of [lindex $fewest 1], over [lindex $fewest 2]"
}
