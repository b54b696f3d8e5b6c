# Control top, scan shift mode

source /opt/signoff/sdc.tcl

# Shift clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SRAM derates
# The SRAMs have a typical view only, which serves every corner, so their
# arcs are derated by 10% instead of 5%. Timing checks take a derate of
# their own, and both sides get a factor above 1, since an early factor
# below 1 would shorten the hold time.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_*]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram7_*]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram7_*]

# Shift enable
# Hold scan_en high, so that every scan flop takes its chain input.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Compute clock ports
# The functional budgets are kept, so that the ports are timed alike in
# both modes.
set outside [at_mean_arrival clk]

# Ray input
set ray_inputs [get_ports {ray_valid ray_data[*]}]
set_input_delay {*}$outside -max 470 $ray_inputs
set_input_delay {*}$outside -min 0 $ray_inputs
set_output_delay {*}$outside -max 470 [get_ports ray_ready]
set_output_delay {*}$outside -min 0 [get_ports ray_ready]

# Height write
set height_inputs [get_ports {height_valid height_addr[*] height_data[*]}]
set_input_delay {*}$outside -max 590 $height_inputs
set_input_delay {*}$outside -min 0 $height_inputs
set_output_delay {*}$outside -max 590 [get_ports height_ready]
set_output_delay {*}$outside -min 0 [get_ports height_ready]

# Result
set_input_delay {*}$outside -max 530 [get_ports result_ready]
set_input_delay {*}$outside -min 0 [get_ports result_ready]
set result_outputs [get_ports {result_valid result_data[*]}]
set_output_delay {*}$outside -max 530 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

# Scan on the compute clock
# Half of the shift cycle is left outside. The last chain holds the ring
# domain and every other chain runs on clk.
set compute_scan_in {}
set compute_scan_out {}
set ring_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
for {set chain 0} {$chain < $ring_chain} {incr chain} {
  lappend compute_scan_in [get_ports "scan_in\[$chain\]"]
  lappend compute_scan_out [get_ports "scan_out\[$chain\]"]
}
set ring_scan_in [get_ports "scan_in\[$ring_chain\]"]
set ring_scan_out [get_ports "scan_out\[$ring_chain\]"]
set_input_delay {*}$outside -max 5000 $compute_scan_in
set_input_delay {*}$outside -min 0 $compute_scan_in
set_output_delay {*}$outside -max 5000 $compute_scan_out
set_output_delay {*}$outside -min 0 $compute_scan_out

# Ring clock ports
set ring_outside [at_mean_arrival ring_clk]

# Ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Scan on the ring clock
set_input_delay {*}$ring_outside -max 5000 $ring_scan_in
set_input_delay {*}$ring_outside -min 0 $ring_scan_in
set_output_delay {*}$ring_outside -max 5000 $ring_scan_out
set_output_delay {*}$ring_outside -min 0 $ring_scan_out

# Reset pins
# Both resets are asynchronous at the pins and go straight into a two-flop
# synchronizer, so only the wire to its first flop is bounded, to one
# shift cycle. Hold is meaningless there and is not checked.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Crossings between the clocks
# No chain crosses between the clocks, but the functional crossings are
# still in the netlist. They keep the functional bound of one compute
# cycle, and hold is left to the handshake as in functional mode.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
