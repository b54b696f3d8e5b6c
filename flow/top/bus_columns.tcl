# Spine bus repeaters over their columns

# The placer is free to move the repeaters, and it put a third of the
# first column's into the front band, whose drops to the first tile then
# crossed that tile on M6 and held the last global route overflow (run
# dmw_top-grt-bus). Each repeater is brought back over the tiles that it
# drives and into the spine, keeping the placer's position where it lies
# there already, and legalization places it from there. Fixed strips at
# the spine's middle crowded their pins instead (run dmw_top-grt-bus).
set block [ord::get_db_block]

# Find the spine from the two rows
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

# Clamp each repeater to its column and the spine
set moved 0
set count 0
foreach inst [$block getInsts] {
  if {![string match bus_repeater_* [$inst getName]]} continue
  set tile ""
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "dmw_tile"} {
      set tile [$iterm getInst]
      break
    }
  }
  if {$tile eq ""} {
    utl::error FLW 947 "bus columns: [$inst getName] drives no tile"
  }
  set column [$tile getBBox]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  set new_x [expr {min(max($x, [$column xMin]), [$column xMax] - [$box getDX])}]
  set new_y [expr {min(max($y, $spine_bottom), $spine_top - [$box getDY])}]
  if {$new_x != $x || $new_y != $y} {
    $inst setLocation $new_x $new_y
    incr moved
  }
  incr count
}
puts "bus columns: $moved of $count repeaters brought over their columns"
