# Control top final figures

source [file join [file dirname [info script]] clock_figures.tcl]

# Annotate every corner
# The report above read the parasitics into one corner alone, which leaves
# hold at the fast corner a few ps off sign-off's figure.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Report slack and the tree at each corner
report_functional_timing final
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_figures

# Show an SRAM input check with its derated library setup and hold
# Both top modes derate the SRAMs' check arcs by 10%, so the library's
# 50 ps setup and hold of we_in read 55.0 ps here.
foreach {corner delay} {slow max fast min} {
  puts "final: SRAM write enable of u_heights.u_half0.u_ram, $corner corner, $delay"
  report_checks -to [get_pins u_heights.u_half0.u_ram/we_in] -path_delay $delay -corner $corner \
    -format full -digits 1
}

# Count the top's own cells
set block [ord::get_db_block]
set cell_area 0
set cells 0
set hold_buffers 0
set clock_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
  if {[string match clk* [$inst getName]] || [string match ICG* [$master getName]]} {
    incr clock_cells
  }
}
puts [format "final: %d cells, %.0f um2, %d hold buffers, %d clock buffers and gates" \
  $cells [expr {$cell_area / 1e6}] $hold_buffers $clock_cells]
