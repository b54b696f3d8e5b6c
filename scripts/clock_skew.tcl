# Flat clock skew across the top and its tiles

set corner $::env(CORNER)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
puts "clock skew: $corner corner"

set ::misses 0
proc miss {message} {
  incr ::misses
  puts "clock skew: MISS $message"
}

proc plain_name {object} {
  return [string map {\\ {}} [get_full_name $object]]
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# Silence the warning about timing groups on output pins
# The kit's Liberty has thousands of them, one warning each.
suppress_msg 1212

# Read the cell libraries of the corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeram7_64x256.lib

# Link the top with the tile as a module
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design dmw_top
set tiles [get_cells -filter "ref_name == dmw_tile" *]
puts "clock skew: [llength $tiles] tiles linked from [file tail $::env(TILE_NETLIST)]"

# Detour the SRAM clocks for the self-test
# SRAM_CLOCK_DETOUR buffers go in front of each SRAM's clock pin, which
# must then fail the check. The new nets have no parasitics.
if {[info exists ::env(SRAM_CLOCK_DETOUR)]} {
  set count 0
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram7_*" *] -filter "name == clk"] {
    set previous [$pin net]
    disconnect_pin $previous $pin
    for {set stage 0} {$stage < $::env(SRAM_CLOCK_DETOUR)} {incr stage} {
      set buffer clock_detour_${count}_$stage
      make_instance $buffer BUFx2_ASAP7_75t_L
      set next [make_net ${buffer}_net]
      connect_pin $previous [get_pins $buffer/A]
      connect_pin $next [get_pins $buffer/Y]
      set previous $next
    }
    connect_pin $previous $pin
    incr count
  }
  puts "clock skew: self-test, $::env(SRAM_CLOCK_DETOUR) buffers put before each of $count SRAM clock pins"
}

# Read the parasitics and the constraints, then the parasitics again
# Loads that the constraints set are timed wrongly until the SPEF is read
# again.
proc read_parasitics {tiles} {
  read_spef $::env(TOP_SPEF)
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
  }
}
read_parasitics $tiles
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC)
read_parasitics $tiles
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max
sta::worst_slack_cmd min

# Measure the clock arrival at a sink
# The rising arrival is taken midway between its early and late values,
# so that the derates for variation cancel. An empty result means that the
# pin sees no clock.
proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> clock]} {
        dict lappend found $clock [$path arrival]
      }
    }
    $paths finish
  }
  set result {}
  dict for {clock times} $found {
    dict set result $clock [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
  }
  return $result
}

# Collect the sinks
# Every flop's clock pin counts, and each SRAM's clock pin, which the timer
# lists among the registers. Clock gates pass the clock on and are no
# sinks.
set sinks {}
foreach pin [all_registers -clock_pins] {
  set name [plain_name $pin]
  if {[string match fakeram7_* [get_property [$pin instance] ref_name]]} {
    lappend sinks $pin sram
  } elseif {[regexp {/.*/} $name]} {
    lappend sinks $pin tile
  } else {
    lappend sinks $pin top
  }
}

# Measure every sink
set arrivals {}
set unclocked {}
set table [open $report_dir/arrivals.csv w]
puts $table "pin,group,clock,arrival_ps"
foreach {pin group} $sinks {
  set name [plain_name $pin]
  set clocks [arrival $pin]
  if {[dict size $clocks] == 0} {
    lappend unclocked $name
    continue
  }
  dict for {clock time} $clocks {
    dict lappend arrivals $clock [list $time $name $group]
    puts $table "$name,$group,$clock,[ps $time]"
  }
}
close $table
if {[llength $unclocked]} {
  miss "[llength $unclocked] sinks see no clock, first [lindex $unclocked 0]"
}

# Report the spread of each clock
# The limit holds for every flop of the top and of all tiles and for the
# SRAMs' clock pins together.
set limit 100e-12
dict for {clock entries} $arrivals {
  set sorted [lsort -real -index 0 $entries]
  set early [lindex $sorted 0]
  set late [lindex $sorted end]
  set spread [expr {[lindex $late 0] - [lindex $early 0]}]
  puts "clock skew: $corner $clock, [llength $sorted] sinks, earliest [ps [lindex $early 0]] ps, latest [ps [lindex $late 0]] ps, spread [ps $spread] ps"
  foreach group {top tile sram} {
    set times {}
    foreach entry $sorted {
      if {[lindex $entry 2] eq $group} {
        lappend times [lindex $entry 0]
      }
    }
    if {[llength $times]} {
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts "clock skew:   $group [llength $times] sinks, [ps [lindex $times 0]] to [ps [lindex $times end]] ps, mean [ps $mean] ps"
    }
  }
  foreach entry [lrange $sorted 0 4] {
    puts "clock skew:   early [ps [lindex $entry 0]] ps [lindex $entry 1]"
  }
  foreach entry [lrange $sorted end-4 end] {
    puts "clock skew:   late [ps [lindex $entry 0]] ps [lindex $entry 1]"
  }
  if {$spread > $limit} {
    miss "$clock spreads [ps $spread] ps, over the 100 ps limit"
  }
}

# Hold the SRAM clock pins to the top's flops
# The SRAMs hang on the register tree, within 30 ps of the mean arrival at
# the top's own flops.
set sram_limit 30e-12
if {![dict exists $arrivals clk]} {
  miss "clk reaches no sink"
} else {
  set top_times {}
  set sram_entries {}
  foreach entry [dict get $arrivals clk] {
    lassign $entry time name group
    if {$group eq "top"} {
      lappend top_times $time
    } elseif {$group eq "sram"} {
      lappend sram_entries $entry
    }
  }
  if {[llength $top_times] == 0 || [llength $sram_entries] != 3} {
    miss "clk reaches [llength $top_times] top flops and [llength $sram_entries] of the 3 SRAMs"
  } else {
    set top_mean [expr {[tcl::mathop::+ {*}$top_times] / [llength $top_times]}]
    foreach entry $sram_entries {
      lassign $entry time name
      set offset [expr {$time - $top_mean}]
      puts "clock skew: $corner $name [ps $offset] ps from the top flops' mean of [ps $top_mean] ps"
      if {abs($offset) > $sram_limit} {
        miss "$name is [ps $offset] ps from the top flops' mean, over 30 ps"
      }
    }
  }
}

# Give the verdict
if {$::misses == 0} {
  puts "clock skew: $corner PASS"
  exit 0
}
puts "clock skew: $corner FAIL, $::misses misses"
exit 1
