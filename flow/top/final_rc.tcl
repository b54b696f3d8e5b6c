# Control top final report setup

# Give M8 and M9 their resistance
# The platform leaves them without one, and the final report's drop
# analysis stops on that (PSM-0021). The values are those of the
# extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Rename inner nets that carry a port's name
# The scan ports' buffers are put in after global placement
# (scan_chains.tcl), and an output port then moves to the buffer's new
# net while the net of its old driver keeps the port's name. The netlist
# writer spells such a net as the port, so the netlist of run
# dmw_top-front drove each of scan_out[32] to scan_out[44] from both the
# chain's end gate and its port buffer, in a loop through the buffer,
# which the layout does not have. Only names change here; no cell or
# wire moves.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set bterm [$block findBTerm [$net getName]]
  if {$bterm eq "NULL" || [$bterm getNet] eq $net} continue
  set name "[regsub -all {[][]} [$net getName] _]inner"
  if {[$block findNet $name] ne "NULL"} {
    utl::error FLW 993 "final: [$net getName] cannot take the name $name, which is in use"
  }
  $net rename $name
  incr renamed
}
puts "final: $renamed inner nets that carried a port's name renamed"
