# Walker tile, scan shift mode

source /opt/signoff/sdc.tcl

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Shift enable
# Hold scan_en high, so that every flop takes SI and every clock gate opens.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
# The functional budgets are kept, so that the ports are timed alike in
# both modes. The same spine registers drive the tile's inputs in shift,
# so their least input delay is the same 25 ps.
set outside [at_mean_arrival clk]

# Scan chains
set_input_delay {*}$outside -max 400 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 450 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Stall
set_input_delay {*}$outside -max 410 [get_ports stall]
set_input_delay {*}$outside -min 25 [get_ports stall]

# Broadcast, dispatch and batch control
set spine_inputs [get_ports {rst_n start bcast_valid bcast_high bcast_data[*] disp_valid disp_data[*] res_ack}]
set_input_delay {*}$outside -max 400 $spine_inputs
set_input_delay {*}$outside -min 25 $spine_inputs

# Result and step
set spine_outputs [get_ports {res_valid res_data[*] step}]
set_output_delay {*}$outside -max 450 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs
