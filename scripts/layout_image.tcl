# Layout picture

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(MACRO_LEF)
read_def $::env(IMAGE_DEF)

# Show cells, macros and pins, without the grid's rails and straps
set options {}
foreach control {"Nets/Power" "Nets/Ground" "Misc/Instances/names"} {
  lappend options -display_option [list $control false]
}

# Hide the layers named in IMAGE_HIDDEN_LAYERS, such as the upper routing layers
if {[info exists ::env(IMAGE_HIDDEN_LAYERS)]} {
  foreach layer $::env(IMAGE_HIDDEN_LAYERS) {
    lappend options -display_option [list "Layers/$layer" false]
  }
}
# Keep only the macros and the cells named by IMAGE_ONLY, such as those of an ECO
# The picture can show no highlight without a display, so the other cells are dropped from
# the session's copy of the layout.
if {[info exists ::env(IMAGE_ONLY)]} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match $::env(IMAGE_ONLY) [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
}
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$options $::env(IMAGE_FILE)
