# Filler cells

source flow/common.tcl
open_stage 14_eco

# Drop the keep-out strips beside the macro pins before filling
# They only steer placement, and left unfilled they split each channel row's n-well, so the
# middle of the row reached no tap.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

filler_placement $fill_cells
global_connect
check_placement

set fillers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    incr fillers
  }
}
puts "Fill: $fillers filler cells"
check_supplies
save_stage 15_fill
