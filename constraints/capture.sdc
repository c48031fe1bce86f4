# At-speed capture mode

# Mode
# In capture test_mode is high and scan_en low, so each OCC passes the launch and capture
# pulses of its functional clock and every scan flop takes its data input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/common.tcl
source /opt/signoff/sdc.tcl

# West edge, FlexE input
set flx_outside [at_mean_arrival clk_flx]
set_input_delay {*}$flx_outside -max 576 [get_ports {flx0_* flx1_*}]
set_input_delay {*}$flx_outside -min 60 [get_ports {flx0_* flx1_*}]

# East edge, request channel and output bus
set odu_outside [at_mean_arrival clk_odu]
set_input_delay {*}$odu_outside -max 425 [get_ports req_*]
set_input_delay {*}$odu_outside -min 0 [get_ports req_*]
set_output_delay {*}$odu_outside -max 376 [get_ports out_*]
set_output_delay {*}$odu_outside -min 0 [get_ports out_*]

# South edge, scan chains
# The chains only shift with scan_en high, so in this mode scan_in and scan_out carry no
# timed data. They are bounded like asynchronous pins, without a clock and without hold.
set_max_delay 940 -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay 940 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -from [get_ports scan_in*]
set_false_path -hold -to [get_ports scan_out*]
