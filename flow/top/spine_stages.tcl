# Spine broadcast stage placement

# Not run by the flow: global_placed.tcl sourced it in the flow of commits
# b6b7929 to d73fa31 (run dmw_top-order), whose detailed routing did not
# converge at the split where it sets the stage. It stays for that record
# and runs only in a checkout of one of those commits.

# The broadcast and dispatch stage that feeds the tiles is brought to the
# array's middle column, where every bus chain starts, so that the
# farthest tile is half the array away. The placer left it at the west
# end of the spine, beside the stage before it (run dmw_top-rebuild).
# The cells are set on a loose grid around the split, inside the spine,
# and legalization places them from there. The stage before it has the
# whole cycle to reach them.
set block [ord::get_db_block]

# Find the split and the spine
set column_x {}
set spine_bottom [[$block getDieArea] yMin]
set spine_top [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dmw_tile"} continue
  set box [$inst getBBox]
  lappend column_x [$box xMin]
  if {[$inst getOrient] eq "MX"} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  } else {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  }
}
set column_x [lsort -integer -unique $column_x]
set channel [ord::microns_to_dbu $::env(TOP_TILE_CHANNEL)]
set split_x [expr {[lindex $column_x [expr {[llength $column_x] / 2}]] - $channel / 2}]

# Collect the stage's drivers
# A group is the cell that drives a bus chain or a control shared by
# several tiles, with the broadcast flops that feed it directly.
proc net_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set groups {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} continue
  set tiles 0
  set chains 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[[$iterm getInst] getMaster] getName] eq "dmw_tile"} {
      incr tiles
    } elseif {[string match bus_repeater_* [[$iterm getInst] getName]]} {
      incr chains
    }
  }
  if {$tiles < 2 && $chains == 0} continue
  set driver [net_driver $net]
  if {$driver eq "" || [string match bus_repeater_* [$driver getName]]} continue
  # Follow buffers and inverters back to the flop
  # The placer's timing repair puts buffers between the flop and the
  # chain, and they move with it.
  set group [list $driver]
  set cell $driver
  while {[regexp {^(BUF|INV)} [[$cell getMaster] getName]]} {
    set cell [net_driver [[$cell findITerm A] getNet]]
    if {$cell eq "" || [string match bus_repeater_* [$cell getName]] || [lsearch -exact $group $cell] >= 0} break
    lappend group $cell
  }
  if {![regexp {^(BUF|INV|SDFH)} [[$driver getMaster] getName]]} {
    foreach iterm [$driver getITerms] {
      if {![$iterm isInputSignal]} continue
      set feed [net_driver [$iterm getNet]]
      if {$feed ne "" && [string match SDFH* [[$feed getMaster] getName]] && [lsearch -exact $group $feed] < 0} {
        lappend group $feed
      }
    }
  }
  set stage 0
  foreach inst $group {
    if {[string match u_bcast.* [$inst getName]]} {
      set stage 1
    }
  }
  if {$stage} {
    lappend groups [list [lindex [$driver getLocation] 1] $group]
  }
}

# Set the groups on a grid around the split
# Each group keeps its cells side by side. Groups are taken in the order
# of their placed height, so the grid keeps the placer's order in y.
set columns 12
set pitch_x [ord::microns_to_dbu 2.0]
set rows [expr {max(1, ([llength $groups] + $columns - 1) / $columns)}]
set margin [ord::microns_to_dbu 1.0]
set pitch_y [expr {($spine_top - $spine_bottom - 2 * $margin) / $rows}]
set left [expr {$split_x - $columns * $pitch_x / 2}]
set moved 0
set index 0
foreach entry [lsort -integer -index 0 $groups] {
  set x [expr {$left + ($index % $columns) * $pitch_x}]
  set y [expr {$spine_bottom + $margin + ($index / $columns) * $pitch_y}]
  foreach inst [lindex $entry 1] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth]}]
    incr moved
  }
  incr index
}
puts "spine stages: $moved cells of [llength $groups] drivers set around x [ord::dbu_to_microns $split_x] um"
