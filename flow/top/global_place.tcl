# Top global placement setup

# Keep scan_en out of the placer's timing repair
# Rebuffering its tree of some 15,000 loads stops the placer with
# RSZ-2008 (wire step options empty), and the unbuffered net would hold
# the worst slack and draw the placer's net weights. The net is buffered
# once the cells are placed, by the repair that follows.
set_dont_touch [get_nets scan_en]
set_case_analysis 0 [get_ports scan_en]
puts "global place: scan_en left to the repair after placement"

# Chain the spine buses ahead of the placer's timing repair
source [file join [file dirname [info script]] bus_repeaters.tcl]

# Leave room in the front band for the cells that come after placement
# Global placement fills every region to its density, but the buffers
# and hold cells that repair adds after the tree and on the global routes
# land mostly in the front band, where the long wires to the SRAM pins
# and the spine start and the SRAM inputs take their hold cells. On the
# global routes of run dmw_top-order its rows were 85 to 97% full,
# against 50 to 80% in the spine, and 21% of the detailed router's
# markers after pass 5 lay there. A partial blockage over the band holds
# global placement to a share of its sites, and is taken away again
# after it (global_placed.tcl), so that the cells added later find free
# sites.
set block [ord::get_db_block]
set die [$block getDieArea]
set ram_right [$die xMin]
set array_left [$die xMax]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "dmw_tile"} {
    set array_left [expr {min($array_left, [[$inst getBBox] xMin])}]
  } elseif {[string match fakeram* $master]} {
    set ram_right [expr {max($ram_right, [[$inst getBBox] xMax])}]
  }
}
set blockage [odb::dbBlockage_create $block $ram_right [$die yMin] $array_left [$die yMax]]
$blockage setMaxDensity $::env(TOP_FRONT_PLACE_SHARE)
set ::placement_reserves [list $blockage]
puts [format "global place: front band held to %s%% of its sites, %.2f to %.2f um" \
  $::env(TOP_FRONT_PLACE_SHARE) [ord::dbu_to_microns $ram_right] [ord::dbu_to_microns $array_left]]
