# Walker tile, functional mode

source /opt/signoff/sdc.tcl

# Compute clock
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Hold scan_en low at sign-off only. The flow leaves it free so that the
# shift paths between scan flops get hold repair too.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
# Timing views are written without drivers, because the model would count
# the clock port's driver into every arc.
if {![info exists ::env(TIMING_VIEWS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets
# Delays are the part of the cycle spent outside the tile, counted from the
# mean clock arrival at its registers. Inputs come from registers at the top
# (60 ps clock to output), outputs go to spine registers (60 ps setup).
#   stall        60 + 350 ps of top wire = 410
#   other input  60 + 340 ps along the spine = 400
#   output       390 ps along the spine + 60 = 450
# The earliest change at an input is the top register's own clock to
# output, at least 28.8 ps at FF before the 5% early derate, so the least
# input delay is 25 ps. Flat timing over both levels checks the real wires.
# Scan inputs come straight from the top's pins and keep 0.
set outside [at_mean_arrival clk]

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

# Scan
set_input_delay {*}$outside -max 400 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 450 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
