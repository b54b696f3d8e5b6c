# Bump feed points for IR analysis

# Usage: ODB=<top database> [BUMP_FILE=<file>] openroad -exit -no_init bump_points.tcl
# Prints the [power] sources of the top's sign-off configuration, or
# writes them to BUMP_FILE. Each rail has bumps 50 um apart in both
# directions, the ground bumps offset by half a
# pitch from the supply bumps. A bump feeds every M9 strap of its rail that
# passes under its 16 um pad, at the pad's centre line and at its edges.
read_db $::env(ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set bump_pitch 50.0
set pad 16.0

# Collect the M9 straps of each rail
proc m9_straps {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    error "bump points: no net $net_name"
  }
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
        [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  if {[llength $straps] == 0} {
    error "bump points: $net_name has no M9 straps"
  }
  return $straps
}

# Place the bumps and find their feed points
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set lines {}
foreach net {VDD VSS} shift {0.0 0.5} {
  set points {}
  set bumps 0
  for {set row 0} {($row + 0.5) * $bump_pitch <= $height + 0.1} {incr row} {
    set y [expr {($row + 0.5) * $bump_pitch}]
    set x0 [expr {($shift + 0.5) * $bump_pitch}]
    for {set x $x0} {$x <= $width} {set x [expr {$x + $bump_pitch}]} {
      set fed 0
      foreach strap [m9_straps $net] {
        lassign $strap xmin xmax ymin ymax
        set centre [expr {($xmin + $xmax) / 2}]
        if {abs($centre - $x) > $pad / 2 || $y < $ymin || $y > $ymax} continue
        foreach dy [list [expr {-$pad / 2}] 0.0 [expr {$pad / 2}]] {
          set py [expr {max($ymin, min($ymax, $y + $dy))}]
          lappend points [format {["M9", %.3f, %.3f]} $centre $py]
        }
        set fed 1
      }
      if {!$fed} {
        error [format "bump points: the %s bump at %.1f, %.1f meets no M9 strap" $net $x $y]
      }
      incr bumps
    }
  }
  puts stderr "bump points: $net $bumps bumps, [llength $points] feed points"
  lappend lines "sources.$net = \[[join $points {, }]\]"
}
# Write the table to a file when one is named
# Long lines printed through the tool's log can lose characters.
if {[info exists ::env(BUMP_FILE)]} {
  set stream [open $::env(BUMP_FILE) w]
  puts $stream [join $lines "\n"]
  close $stream
} else {
  puts [join $lines "\n"]
}
