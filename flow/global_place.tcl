# Global placement

source flow/common.tcl
open_stage 6_scan_swap
time_design

global_placement -timing_driven -routability_driven -density $place_density

check_macros
check_supplies
estimate_parasitics -placement
report_stage 7_global_place
save_stage 7_global_place
