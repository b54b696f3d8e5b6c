# Top steps after global placement

# Free the sites held back from global placement (global_place.tcl)
foreach blockage $::placement_reserves {
  odb::dbBlockage_destroy $blockage
}
puts "global placed: [llength $::placement_reserves] partial blockages taken away"

# Stitch the scan chains by the cells' places
source [file join [file dirname [info script]] scan_chains.tcl]
