# Port buffers, electrical repair and detailed placement

source flow/common.tcl
open_stage 8_scan_stitch
time_design
estimate_parasitics -placement

buffer_ports -inputs -outputs

# Buffer the mode pins, which buffer_ports passes over since case analysis holds them
foreach port $mode_ports {
  insert_buffer -net $port -buffer_cell $mode_port_buffer -buffer_name ${port}_input -net_name ${port}_buffered
}

repair_design
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 9_detail_place
save_stage 9_detail_place
