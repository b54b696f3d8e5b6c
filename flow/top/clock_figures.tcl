# Control top clock measures

# Latencies are the sign-off helper's, midway between early and late, so
# that the tree is balanced on the figure that the port budgets use.
source /opt/signoff/sdc.tcl

# Take the unescaped name of a pin as the timer prints it
proc timer_name {inst pin} {
  return [string map {\\ {}} "[$inst getName]/$pin"]
}

# Find the register clock pins below a clock net
# The search passes through buffers and clock gates.
proc registers_below {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] || [string match DFF* $master]} {
        lappend found [timer_name $inst CLK]
      } elseif {[string match BUF* $master] || [string match ICG* $master]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $found
}

# Measure every register's latency of one clock in ps
proc register_latencies {clock} {
  set found [dict create]
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  if {[dict exists $all $clock]} {
    dict for {pin corners} [dict get $all $clock] {
      dict set found [sta::get_full_name $pin] [dict map {corner time} $corners { expr {$time * 1e12} }]
    }
  }
  return $found
}

# Measure the latency of one pin in ps
proc pin_latency {name clock} {
  set vertex [lindex [[get_pins $name] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  return [dict map {corner time} [dict get $times $clock] { expr {$time * 1e12} }]
}

# Read the tile's clock insertion from its timing view
proc tile_insertion {corner} {
  set file [open $::env(TOP_TILE_VIEWS)/dmw_tile_$corner.lib]
  set text [read $file]
  close $file
  set pattern {pin\("clk"\).*?max_clock_tree_path;.*?cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)}
  if {![regexp $pattern $text -> insertion]} {
    utl::error FLW 971 "the tile's $corner view gives no clock insertion"
  }
  return $insertion
}

proc summary {values} {
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [lindex $values 0] $mean [lindex $values end]]
}

# Report the tree's figures
# The tile flops are taken to arrive at the tile pin plus the insertion
# of the tile's view. Skew is the spread of the top's flops, the tile
# flops so estimated and the SRAM clock pins.
proc report_clock_figures {} {
  set block [ord::get_db_block]
  set flops [register_latencies clk]
  set ring [register_latencies ring_clk]
  set tiles {}
  set rams {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "dmw_tile"} {
      lappend tiles [timer_name $inst clk]
    } elseif {[string match fakeram* $master]} {
      lappend rams [timer_name $inst clk]
    }
  }
  foreach corner {slow fast} {
    lassign [summary [lmap {pin times} $flops { dict get $times $corner }]] low mean high
    lassign [summary [lmap pin $tiles { dict get [pin_latency $pin clk] $corner }]] tile_low tile_mean tile_high
    set insertion [tile_insertion $corner]
    set ram_times [lmap pin $rams { dict get [pin_latency $pin clk] $corner }]
    set earliest [tcl::mathfunc::min $low [expr {$tile_low + $insertion}] {*}$ram_times]
    set latest [tcl::mathfunc::max $high [expr {$tile_high + $insertion}] {*}$ram_times]
    puts [format "clock %s: top flops %.1f to %.1f ps, mean %.1f, spread %.1f" $corner $low $high $mean [expr {$high - $low}]]
    puts [format "clock %s: tile pins %.1f to %.1f ps, mean %.1f, tile insertion %.1f, tile flops from %.1f ps (%+.1f from the top mean)" \
      $corner $tile_low $tile_high $tile_mean $insertion [expr {$tile_mean + $insertion}] [expr {$tile_mean + $insertion - $mean}]]
    foreach pin $rams time $ram_times {
      puts [format "clock %s: SRAM %s at %.1f ps (%+.1f from the top mean)" $corner $pin $time [expr {$time - $mean}]]
    }
    puts [format "clock %s: skew over top flops, tile flops and SRAMs %.1f ps" $corner [expr {$latest - $earliest}]]
    if {[dict size $ring]} {
      lassign [summary [lmap {pin times} $ring { dict get $times $corner }]] low mean high
      puts [format "clock %s: ring flops %.1f to %.1f ps, mean %.1f, spread %.1f" $corner $low $high $mean [expr {$high - $low}]]
    }
  }
}

# Report functional slack at each corner
# Functional figures hold scan_en at 0 as sign-off does, so that its tree,
# which no functional path uses, is left out. The case is taken off again
# afterwards, so that the saved constraints stay those of the SDC.
proc report_functional_timing {stage} {
  set_case_analysis 0 [get_ports scan_en]
  foreach corner $::env(CORNERS) {
    puts "$stage: $corner corner, scan_en at 0"
    report_check_types -scenes $corner -max_delay -min_delay -format slack_only
  }
  report_tns -digits 1
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  unset_case_analysis [get_ports scan_en]
}
