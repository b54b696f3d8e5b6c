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
