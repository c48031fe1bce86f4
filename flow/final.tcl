# Final layout, netlists and parasitics

source flow/common.tcl
open_stage 15_fill $timing_corners
set ::clock_tree_built 1
time_design
set scenes [concat $timing_corners [add_shift_mode $timing_corners]]

# Write the layout before extraction, which drops the router's patches
set final $build/final
file mkdir $final
write_db $final/$design.odb
write_def $final/$design.def
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $final/$design.v
write_verilog -include_pwr_gnd $final/$design.physical.v

# Extract with the kit's rules and time both corners
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final/$design.spef
read_spef $final/$design.spef
foreach corner $timing_corners {
  report_clock_latency -scenes $corner
}
report_stage final
report_corners $scenes

# Report the scan enable tree in shift mode, latest at SS and earliest at FF
# Its latest arrival after the port is how long scan_en takes to settle, which the tester
# must wait after scan_en falls before it raises a capture trigger.
set reports $build/reports
report_checks -path_delay max -scenes shift_slow -through [get_nets $scan_enable_port] \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/scan_enable.txt
report_checks -path_delay min -scenes shift_fast -through [get_nets $scan_enable_port] \
  -format full_clock_expanded -digits 1 >> $reports/scan_enable.txt

# Count cells and area without fill and taps
set cells 0
set area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] in [concat [list $tap_master] $fill_cells]} {
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "Cells: %d placed cells, %.1f um2 without macros, taps and fill" $cells $area]
