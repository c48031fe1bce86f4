# Clocks, margins and crossings of every mode

# Clocks
create_clock -name clk_odu -period 941.2 [get_ports clk_odu]
create_clock -name clk_flx -period 1280 [get_ports clk_flx]
create_clock -name clk_scan -period 10000 [get_ports clk_scan]

set_clock_uncertainty -setup 28 [get_clocks clk_odu]
set_clock_uncertainty -setup 38 [get_clocks clk_flx]
set_clock_uncertainty -setup 38 [get_clocks clk_scan]
set_clock_uncertainty -hold 10 [get_clocks {clk_odu clk_flx clk_scan}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Slot buffer macros, typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Crossings between clk_flx and clk_odu
# The two functional clocks are asynchronous. Every path between them goes through a
# synchronizer, a Gray count or data held under a toggle handshake, so it is bounded to
# one clk_odu period without clock latency, and hold is not checked.
set_max_delay 940 -ignore_clock_latency -from [get_clocks clk_flx] -to [get_clocks clk_odu]
set_max_delay 940 -ignore_clock_latency -from [get_clocks clk_odu] -to [get_clocks clk_flx]
set_false_path -hold -from [get_clocks clk_flx] -to [get_clocks clk_odu]
set_false_path -hold -from [get_clocks clk_odu] -to [get_clocks clk_flx]

# Resets
# rst_flx_n and rst_odu_n are asynchronous pins that only the reset synchronizers read,
# so their paths are bounded without a clock and hold is not checked.
set_max_delay 940 -ignore_clock_latency -from [get_ports {rst_flx_n rst_odu_n}]
set_false_path -hold -from [get_ports {rst_flx_n rst_odu_n}]

# OCC triggers
# The tester raises occ_trigger_flx and occ_trigger_odu on clk_scan, and each OCC takes its
# trigger through a two-flop synchronizer on the raw functional clock. The paths are bounded
# like the resets, because an input delay of 4 ns would count into that bound.
set_max_delay 940 -ignore_clock_latency -from [get_ports {occ_trigger_flx occ_trigger_odu}]
set_false_path -hold -from [get_ports {occ_trigger_flx occ_trigger_odu}]
