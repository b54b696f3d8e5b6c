# Walker tile pin plan

set block [ord::get_db_block]
set die [$block getDieArea]

# Usable stretch of the south edge
# Every signal pin sits on the south edge, which faces the spine. The corners
# are left free for the neighbouring tiles' channels.
set corner_gap [ord::microns_to_dbu 0.54]
set edge_low [expr {[$die xMin] + $corner_gap}]
set edge_high [expr {[$die xMax] - $corner_gap}]

# Find the strap columns
# Pins keep the wide-wire spacing (72 nm) plus their own half width away
# from the M5 straps, on both layers, because the M2 to M5 via stacks stand
# under those straps.
set clearance [ord::microns_to_dbu 0.084]
set columns {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
      lappend columns [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
    }
  }
}

# Collect pin slots
# Slots use every second track of M3 and M5, so neighbouring pins on one
# layer always have a free track between them.
proc pin_slots {layer_name low high columns} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set slots {}
  set skip 0
  foreach x [$grid getGridX] {
    if {$x < $low || $x > $high} continue
    set blocked 0
    foreach column $columns {
      if {$x >= [lindex $column 0] && $x <= [lindex $column 1]} {
        set blocked 1
      }
    }
    if {$blocked} {
      set skip 0
      continue
    }
    if {$skip} {
      set skip 0
      continue
    }
    lappend slots [list $x $layer_name]
    set skip 1
  }
  return $slots
}
set slots [lsort -integer -index 0 [concat \
  [pin_slots M3 $edge_low $edge_high $columns] \
  [pin_slots M5 $edge_low $edge_high $columns]]]

# Put the clock on the M5 slot nearest the middle
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set clock_slot {}
foreach slot $slots {
  if {[lindex $slot 1] ne "M5"} continue
  if {$clock_slot eq "" || abs([lindex $slot 0] - $middle) < abs([lindex $clock_slot 0] - $middle)} {
    set clock_slot $slot
  }
}

# Split the slots about the clock
set left_slots {}
set right_slots {}
foreach slot $slots {
  if {[lindex $slot 0] < [lindex $clock_slot 0]} {
    lappend left_slots $slot
  } elseif {[lindex $slot 0] > [lindex $clock_slot 0]} {
    lappend right_slots $slot
  }
}

# Order the pins
# Each bus is split in two halves that mirror about the clock, with the
# narrow control ports next to it, so both halves of the tile see every bus.
proc bus_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^${name}\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} {
      lappend bits [list $bit [$bterm getName]]
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}
set broadcast [bus_bits bcast_data]
set dispatch [bus_bits disp_data]
set result [bus_bits res_data]
set broadcast_half [expr {([llength $broadcast] + 1) / 2}]
set dispatch_half [expr {([llength $dispatch] + 1) / 2}]
set result_half [expr {[llength $result] / 2}]

set left_pins [concat \
  [lrange $broadcast 0 $broadcast_half-1] \
  [lrange $dispatch 0 $dispatch_half-1] \
  [lrange $result 0 $result_half-1] \
  rst_n start stall bcast_valid bcast_high {scan_in[0]} {scan_out[0]}]
set right_pins [concat \
  scan_en disp_valid res_ack res_valid step {scan_in[1]} {scan_out[1]} \
  [lrange $result $result_half end] \
  [lrange $dispatch $dispatch_half end] \
  [lrange $broadcast $broadcast_half end]]

# Check that every port has a slot
set signal_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_count
  }
}
set planned [expr {[llength $left_pins] + [llength $right_pins] + 1}]
if {$planned != $signal_count} {
  utl::error FLW 911 "the pin plan holds $planned pins, the tile has $signal_count"
}
if {[llength $left_pins] > [llength $left_slots] || [llength $right_pins] > [llength $right_slots]} {
  utl::error FLW 912 "[llength $left_slots] + [llength $right_slots] slots for [expr {$planned - 1}] pins"
}

# Place the pins
# Pins are spread evenly over the slots of their side. Lengths meet the
# minimum area of each layer with room for a via.
set pin_size [dict create M3 {0.018 0.216} M5 {0.024 0.24}]
proc place_on_slot {name slot pin_size} {
  lassign $slot x layer
  set size [dict get $pin_size $layer]
  set y [expr {[ord::dbu_to_microns [[[ord::get_db_block] getDieArea] yMin]] + [lindex $size 1] / 2}]
  place_pin -pin_name $name -layer $layer -location [list [ord::dbu_to_microns $x] $y] -pin_size $size
}

place_on_slot clk $clock_slot $pin_size
foreach pins [list $left_pins $right_pins] side [list $left_slots $right_slots] {
  set count [llength $pins]
  for {set i 0} {$i < $count} {incr i} {
    set slot [lindex $side [expr {int(($i + 0.5) * [llength $side] / $count)}]]
    place_on_slot [lindex $pins $i] $slot $pin_size
  }
}
puts "pins: $planned on the south edge, [llength $slots] slots, clock at [ord::dbu_to_microns [lindex $clock_slot 0]] um"
