# Flat timing across the top and its tiles

set corner $::env(CORNER)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
puts "flat timing: $corner corner"

set ::misses 0
proc miss {message} {
  incr ::misses
  puts "flat timing: MISS $message"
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
# The SRAMs have a typical view alone, which serves both corners under the
# constraints' 10% derate, so figures through them are estimates.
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
set hardened 0
foreach tile $tiles {
  if {[$tile is_leaf]} {
    incr hardened
  }
}
puts "flat timing: [llength $tiles] tiles linked from [file tail $::env(TILE_NETLIST)]"
if {[llength $tiles] == 0 || $hardened > 0} {
  miss "the tiles are not linked as modules"
}

# Read the parasitics, the tile's once for each tile
proc read_parasitics {tiles} {
  read_spef $::env(TOP_SPEF)
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
  }
}
read_parasitics $tiles

# Record the path exceptions as the constraints set them
# The call goes through a variable because the timer reads the caller's
# command text, and an expanded argument list does not parse there.
set ::exceptions {}
proc record_exception {command args} {
  lappend ::exceptions [list $command $args]
  set call [linsert $args 0 ::recorded_$command]
  uplevel 1 $call
}
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay} {
  rename $command ::recorded_$command
  interp alias {} $command {} record_exception $command
}

# Read the constraints in the functional mode, as sign-off does
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC)
puts "flat timing: [llength $::exceptions] path exceptions in [file tail $::env(SDC)]"

# Read the parasitics again
# Loads that the constraints set are timed wrongly until the SPEF is read
# again, and a second read of the top's SPEF alone drops the tiles'.
read_parasitics $tiles

# Check that every driver with a load is annotated
# Clock-tree dummy loads and unused SRAM outputs drive no load.
proc has_load {pin} {
  set net [$pin net]
  if {$net eq "NULL"} {
    return 0
  }
  set pins [$net connected_pin_iterator]
  set found 0
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_leaf] && [$other is_load]} {
      set found 1
    }
  }
  $pins finish
  return $found
}
set unannotated {}
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  miss "the annotation report could not be read"
}
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin ne "" && [has_load $pin]} {
    lappend unannotated $name
  }
}
if {[llength $unannotated]} {
  miss "[llength $unannotated] drivers with loads have no parasitics, first [lindex $unannotated 0]"
} else {
  puts "flat timing: every driver with a load is annotated"
}

# Report the flat slack
set period [[get_clocks clk] period]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $report_dir/hold.rpt
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  puts "flat timing: $corner $check WNS [ps $worst] ps, TNS [format %.1f [expr {$total * 1e9}]] ns"
  if {$worst < 0} {
    miss "$check WNS [ps $worst] ps"
  }
}

# Find the stall copies and the spine stages
set stall_registers {}
set spine_registers {}
foreach cell [all_registers -cells] {
  set name [plain_name $cell]
  if {[regexp {^u_collect\.g_stall\[\d+\]\.stall_register} $name]} {
    lappend stall_registers $cell
  } elseif {[string match u_bcast.* $name]} {
    lappend spine_registers $cell
  }
}
set spine_gates {}
foreach cell [get_cells -filter "ref_name =~ ICG*" u_bcast.*] {
  lappend spine_gates $cell
}
puts "flat timing: [llength $stall_registers] stall copies, [llength $spine_registers] spine flops, [llength $spine_gates] spine clock gates"
if {[llength $stall_registers] == 0 || [llength $spine_registers] == 0} {
  miss "the stall copies or the spine stages were not found by name"
}

# Collect the endpoints that a set of pins reaches
# Scan inputs, scan enables and scan outputs are left out, since shift
# paths are timed in the shift mode.
proc reached_endpoints {pins} {
  set found {}
  foreach pin [get_fanout -from $pins -endpoints_only -flat -trace_arcs all] {
    set name [plain_name $pin]
    if {![regexp {/(SI|SE)$|^scan_out\[} $name]} {
      dict set found $name $pin
    }
  }
  return $found
}

proc output_pins {cells} {
  return [get_pins -of_objects $cells -filter "direction == output"]
}

set stall_ends [reached_endpoints [output_pins $stall_registers]]
set spine_out_ends [reached_endpoints [output_pins $spine_registers]]
set spine_in_ends {}
foreach pin [get_pins -of_objects [concat $spine_registers $spine_gates] -filter "direction == input"] {
  set name [plain_name $pin]
  if {[regexp {/(D|ENA)$} $name]} {
    dict set spine_in_ends $name $pin
  }
}

# Read the capture edge of one path from its full report
# The report command is built as a list because the capture runs it in a
# scope of its own.
proc capture_cycles {start end side} {
  set from [expr {[$start is_top_level_port] ? $start : [$start instance]}]
  set report [list report_checks -from $from -to $end -path_delay $side -format full]
  with_output_to_variable text $report
  set edges [regexp -all -inline -line {^\s*\S+\s+(-?[\d.]+)\s+clock clk \(rise edge\)} $text]
  if {[llength $edges] < 4} {
    return -1
  }
  return [expr {round([lindex $edges end] / [sta::time_sta_ui $::period])}]
}

# Judge one class of paths at every endpoint
# A path meets one cycle when it is an ordinary check of clk on the next
# edge for setup, or on the same edge for hold, and has slack. The edge is
# found from the required time less the capture clock's latency and the
# check's own margin, which leaves the edge and the uncertainty. That
# allowance also holds the clock reconvergence credit, which reaches half
# a period only on a clock without a tree. A path that it leaves in doubt
# is reported in full, and its capture edge is read there. The path ends
# are read out first, since every new search frees them.
proc judge_paths {label ends path_ends side} {
  set cycles [expr {$side eq "max" ? 1 : 0}]
  set sign [expr {$side eq "max" ? 1 : -1}]
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set records {}
  foreach path_end $path_ends {
    set name [plain_name [$path_end pin]]
    if {![dict exists $ends $name]} continue
    set type [expr {[$path_end is_path_delay] ? "path delay" : [$path_end is_output_delay] ? "output delay" : "check"}]
    set target [$path_end target_clk_edge]
    set clock "none"
    set allowance 0.0
    if {$target ne "NULL"} {
      set clock "[get_name [$target clock]] [$target transition]"
      set allowance [expr {[$path_end data_required_time] - [$path_end target_clk_delay] + $sign * [$path_end margin]}]
    }
    set plain [expr {[$path_end is_check] && $type eq "check" && $clock eq "clk ^"}]
    set start [[[$path_end path] start_path] pin]
    lappend records [list $name [$path_end slack] $type $clock $allowance $plain $start [$path_end pin]]
  }

  set table [open $::report_dir/[string map {" " _} $label]_$check.csv w]
  puts $table "endpoint,slack_ps,type,clock,allowed_ps"
  set seen {}
  set failing 0
  set unusual 0
  set doubtful 0
  set worst ""
  foreach record $records {
    lassign $record name slack type clock allowance single start end
    dict set seen $name 1
    if {$single && round($allowance / $::period) != $cycles} {
      incr doubtful
      set single [expr {$doubtful <= 50 && [capture_cycles $start $end $side] == $cycles}]
    }
    if {!$single} {
      incr unusual
      if {$unusual <= 5} {
        puts "flat timing: $label $check path to $name is not a single-cycle check ($type of $clock, [ps $allowance] ps allowed)"
      }
    }
    puts $table "$name,[ps $slack],$type,$clock,[ps $allowance]"
    if {$slack < 0} {
      incr failing
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $name]
    }
  }
  close $table
  if {$doubtful} {
    puts "flat timing: $label $check, $doubtful paths judged from their full reports"
  }

  set untimed {}
  foreach name [dict keys $ends] {
    if {![dict exists $seen $name]} {
      lappend untimed $name
    }
  }
  set figure [expr {$worst eq "" ? "none" : "[ps [lindex $worst 0]] ps at [lindex $worst 1]"}]
  puts "flat timing: $label $check, [dict size $ends] endpoints, worst $figure"
  if {$failing} {
    miss "$label $check fails at $failing endpoints"
  }
  if {$unusual} {
    miss "$label $check has $unusual paths that are not single-cycle checks of clk"
  }
  if {[llength $untimed]} {
    miss "$label $check leaves [llength $untimed] endpoints untimed, first [lindex $untimed 0]"
  }
}

# Time the stall and broadcast paths
set classes [list \
  stall [list -from $stall_registers] $stall_ends \
  "spine to tiles" [list -from $spine_registers] $spine_out_ends \
  "into the spine" [list -to [dict values $spine_in_ends]] $spine_in_ends]
foreach {label selection ends} $classes {
  if {[dict size $ends] == 0} {
    miss "$label reaches no endpoint"
    continue
  }
  foreach side {max min} {
    set path_ends [find_timing_paths {*}$selection -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
    judge_paths $label $ends $path_ends $side
  }
  report_checks {*}$selection -path_delay max -group_path_count 5 -format full_clock_expanded \
    > $report_dir/[string map {" " _} $label].rpt
}

# Match every exception against the stall and broadcast paths
# An exception may cover them when its start, its end and each of its
# through points can lie on such a path. Through points are compared with
# the cone between the class's starts and ends.
proc object_names {objects} {
  set names {}
  foreach object $objects {
    switch -glob -- $object {
      *_p_Clock { lappend names "clock:[get_name $object]" }
      *_p_Net { foreach pin [get_pins -of_objects $object] { lappend names [plain_name $pin] } }
      *_p_Instance {
        lappend names [plain_name $object]
        foreach pin [get_pins -of_objects $object] { lappend names [plain_name $pin] }
      }
      default { lappend names [plain_name $object] }
    }
  }
  return $names
}

proc exception_parts {arguments} {
  set parts [dict create from {} to {} through {}]
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word -> edge part]} {
      incr index
      dict lappend parts $part [object_names [lindex $arguments $index]]
    } elseif {$word eq "-comment"} {
      incr index
    }
  }
  return $parts
}

proc describe {arguments} {
  set words {}
  foreach argument $arguments {
    if {![regexp {_p_[A-Za-z]+$} [lindex $argument 0]]} {
      lappend words $argument
      continue
    }
    set names {}
    foreach object [lrange $argument 0 1] {
      lappend names [expr {[string match *_p_Clock $object] ? [get_name $object] : [plain_name $object]}]
    }
    if {[llength $argument] > 2} {
      lappend names "and [expr {[llength $argument] - 2}] more"
    }
    lappend words "{[join $names {, }]}"
  }
  return [join $words]
}

proc name_set {pins} {
  set names {}
  foreach pin $pins {
    dict set names [plain_name $pin] 1
    dict set names [plain_name [$pin instance]] 1
  }
  return $names
}

proc any_in {names set} {
  foreach name $names {
    if {[dict exists $set $name]} {
      return 1
    }
  }
  return 0
}

set stall_start_pins [get_pins -of_objects $stall_registers -filter "direction == input"]
set spine_start_pins [get_pins -of_objects $spine_registers -filter "direction == input"]
set spine_in_starts [get_fanin -to [dict values $spine_in_ends] -startpoints_only -flat -trace_arcs all]
set matched 0
foreach {label starts ends} [list \
    stall $stall_start_pins [dict values $stall_ends] \
    "spine to tiles" $spine_start_pins [dict values $spine_out_ends] \
    "into the spine" $spine_in_starts [dict values $spine_in_ends]] {
  set start_names [dict merge [name_set $starts] {clock:clk 1}]
  set end_names [dict merge [name_set $ends] {clock:clk 1}]
  set cone ""
  foreach exception $::exceptions {
    lassign $exception command arguments
    set parts [exception_parts $arguments]
    set from [concat {*}[dict get $parts from]]
    set to [concat {*}[dict get $parts to]]
    if {[llength $from] && ![any_in $from $start_names]} continue
    if {[llength $to] && ![any_in $to $end_names]} continue
    if {[llength [dict get $parts through]] && $cone eq ""} {
      set cone [dict create]
      set downstream [name_set [get_fanout -from $starts -flat -trace_arcs all]]
      foreach pin [get_fanin -to $ends -flat -trace_arcs all] {
        if {[dict exists $downstream [plain_name $pin]]} {
          dict set cone [plain_name $pin] 1
        }
      }
    }
    set through_all 1
    foreach through [dict get $parts through] {
      if {![any_in $through $cone]} {
        set through_all 0
      }
    }
    if {$through_all} {
      incr matched
      miss "$command [describe $arguments] can cover $label paths"
    }
  }
}
if {$matched == 0} {
  puts "flat timing: no path exception covers a stall or broadcast path"
}

# Give the verdict
if {$::misses == 0} {
  puts "flat timing: $corner PASS"
  exit 0
}
puts "flat timing: $corner FAIL, $::misses misses"
exit 1
