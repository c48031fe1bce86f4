# Timing repair after placement

source flow/common.tcl
open_stage 9_detail_place
time_design
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 10_repair
check_endpoints
check_supplies
save_stage 10_repair
write_verilog -remove_cells [list $tap_master] $build/10_repair.v
