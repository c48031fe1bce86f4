# Scan shift mode

# Mode
# In shift test_mode and scan_en are high, so both OCCs pass clk_scan into their trees
# and every scan flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]

# OCC clock multiplexers
# The selects are held here rather than scan_en, so that scan_en is timed from its port to
# every scan enable and clock gate test enable against clk_scan. A select is test_mode and
# scan_en, so clk_scan reaches the trees only while scan_en is high.
set_case_analysis 0 [get_pins {u_occ_flx.u_clock_mux.u_mux/A2 u_occ_odu.u_clock_mux.u_mux/A2}]
set_case_analysis 1 [get_pins {u_occ_flx.u_clock_mux.u_mux/B2 u_occ_odu.u_clock_mux.u_mux/B2}]

source constraints/common.tcl
source /opt/signoff/sdc.tcl

# South edge, scan chains
set scan_outside [at_mean_arrival clk_scan]
set_input_delay {*}$scan_outside -max 4000 [get_ports {scan_en scan_in*}]
set_input_delay {*}$scan_outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$scan_outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0 [get_ports scan_out*]

# West and east edges
# The tester holds the functional inputs still and ignores the functional outputs while the
# chains shift, so these ports carry no timed data here. They are bounded like asynchronous
# pins, without a clock and without hold.
set_max_delay 940 -ignore_clock_latency -from [get_ports {flx0_* flx1_* req_*}]
set_max_delay 940 -ignore_clock_latency -to [get_ports out_*]
set_false_path -hold -from [get_ports {flx0_* flx1_* req_*}]
set_false_path -hold -to [get_ports out_*]
