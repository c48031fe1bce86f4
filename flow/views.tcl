# Hand-off views

source flow/common.tcl
set view $::env(VIEW)
set views $build/views
set final $build/final
file mkdir $views

# Copy a constraint file without its set_driving_cell lines, sourced files too
# A driving cell on the clock ports would count into every arc of the timing model.
proc copy_without_drivers {from to} {
  set input [open $from]
  set lines [split [read $input] "\n"]
  close $input
  set output [open $to w]
  foreach line $lines {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
      continue
    }
    if {[regexp {^\s*source\s+(constraints/\S+)\s*$} $line -> sourced]} {
      set copy [file dirname $to]/[file tail $sourced]
      copy_without_drivers $sourced $copy
      set line "source $copy"
    }
    puts $output $line
  }
  close $output
}

switch $view {
  liberty {
    # One corner and one mode per session, so that no other corner's delays mix into the model
    set corner $::env(VIEW_CORNER)
    set mode $::env(VIEW_MODE)
    read_libraries [list $corner]
    read_db $final/$design.odb
    set ::clock_tree_built 1

    # Copy the mode's constraints into a folder of the session's own
    set sdc $build/view_constraints/${mode}_$corner/[file tail $::env(SDC_[string toupper $mode])]
    file mkdir [file dirname $sdc]
    copy_without_drivers $::env(SDC_[string toupper $mode]) $sdc

    # Read the parasitics before the constraints and again after them
    # The port budgets follow the tree, and the second read takes the loads that the constraints set.
    read_spef $final/$design.spef
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    read_spef $final/$design.spef
    report_clock_latency
    write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $views/${design}_${mode}_$corner.lib
  }
  sdc {
    # Constraints of one mode as they stand on the built tree
    set mode $::env(VIEW_MODE)
    read_libraries
    read_db $final/$design.odb
    set ::clock_tree_built 1
    read_spef $final/$design.spef
    read_sdc $::env(SDC_[string toupper $mode])
    set_propagated_clock [all_clocks]
    write_sdc $views/${design}_$mode.sdc
  }
  lef {
    read_libraries
    read_db $final/$design.odb
    write_abstract_lef $views/$design.lef
  }
  default {
    error "unknown view $view"
  }
}
puts "Wrote the $view view"
