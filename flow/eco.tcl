# Post-route ECO

source flow/common.tcl
open_stage 13_detail_route $timing_corners
set ::clock_tree_built 1
time_design
set scenes [concat $timing_corners [add_shift_mode $timing_corners]]
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# Worst slack of each scene in ps, and the limit violations
proc eco_figures {scenes} {
  set figures {}
  foreach scene $scenes {
    set handle [sta::find_scene $scene]
    dict set figures setup $scene [sta::time_sta_ui [sta::worst_slack_scene $handle max]]
    dict set figures hold $scene [sta::time_sta_ui [sta::worst_slack_scene $handle min]]
  }
  dict set figures slew [sta::max_slew_violation_count]
  dict set figures capacitance [sta::max_capacitance_violation_count]
  dict set figures fanout [sta::max_fanout_violation_count]
  return $figures
}

proc report_figures {label figures} {
  set line [format "ECO %-7s" $label:]
  foreach check {setup hold} {
    append line " $check"
    dict for {scene slack} [dict get $figures $check] {
      append line [format " %s %6.1f" $scene $slack]
    }
    append line ","
  }
  foreach limit {slew capacitance fanout} {
    append line [format " %s %d" $limit [dict get $figures $limit]]
  }
  puts $line
}

# Scenes under the setup and the hold margin, and the limit violations
proc margin_misses {figures} {
  set setup 0
  dict for {scene slack} [dict get $figures setup] {
    if {$slack < $::route_setup_margin} {
      incr setup
    }
  }
  set hold 0
  dict for {scene slack} [dict get $figures hold] {
    if {$slack < $::hold_margin} {
      incr hold
    }
  }
  set limits [expr {[dict get $figures slew] + [dict get $figures capacitance] + [dict get $figures fanout]}]
  return [list $setup $hold $limits]
}

# Master, place and signal connections of every cell
proc cell_states {block} {
  set states {}
  foreach inst [$block getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
  }
  return $states
}

# Time the routed wires
read_spef $build/13_detail_route.spef
set before [eco_figures $scenes]
report_figures before $before

# Find what misses the routing margins
lassign [margin_misses $before] setup_misses hold_misses limit_misses

if {!$setup_misses && !$hold_misses && !$limit_misses} {
  puts "ECO: nothing to repair, the routed database is saved unchanged"
  report_figures after $before
  report_stage 14_eco
  check_supplies
  save_stage 14_eco
  exit
}
puts "ECO: $setup_misses scenes miss the setup margin, $hold_misses the hold margin, $limit_misses limit violations"

# Repair on the extracted wires
set cells_before [cell_states $block]
global_route -start_incremental
if {$limit_misses} {
  repair_design
}
if {$setup_misses} {
  repair_timing -setup -setup_margin $route_setup_margin
}
if {$hold_misses} {
  repair_timing -hold -hold_margin $hold_margin
}
global_connect

# Legalize only the new, resized and moved cells
# Every other cell is locked, so that the legalizer cannot push it off its wires.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} {
    continue
  }
  lassign [dict get $cells_before $name] master location
  if {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Collect the nets of every cell that was added, removed, resized, moved or rewired
set cells_after [cell_states $block]
set touched_nets {}
set counts [dict create added 0 resized 0 moved 0 rewired 0 removed 0]
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} {
    dict incr counts added
  } else {
    set old [dict get $cells_before $name]
    if {$old eq $state} {
      continue
    }
    if {[lindex $old 0] ne [lindex $state 0]} {
      dict incr counts resized
    } elseif {[lrange $old 1 2] ne [lrange $state 1 2]} {
      dict incr counts moved
    } else {
      dict incr counts rewired
    }
    lappend touched_nets {*}[dict values [lindex $old 3]]
  }
  lappend touched_nets {*}[dict values [lindex $state 3]]
}
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name]} {
    dict incr counts removed
    lappend touched_nets {*}[dict values [lindex $state 3]]
  }
}

# Drop the wires of those nets and route them again
set rerouted 0
foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
puts [format "ECO changes: %d cells added, %d resized, %d moved, %d rewired, %d removed, %d nets rerouted" \
  {*}[dict values $counts] $rerouted]
global_route -end_incremental
detailed_route -output_drc $reports/14_drc.rpt \
  -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top -verbose 1
detailed_route -check_only -output_drc $reports/14_drc_check.rpt

# Count the violations that the check leaves
set report [open $reports/14_drc_check.rpt]
set text [read $report]
close $report
set violations [regexp -all -line {^\s*violation type} $text]
if {!$violations && [string trim $text] ne ""} {
  error "the violation report holds lines that are not read"
}
puts "Violations: $violations after the ECO route"
if {$violations} {
  error "$violations router violations after the ECO route"
}

# Save the rerouted database
check_supplies
save_stage 14_eco

# Time the new wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/14_eco.spef
read_spef $build/14_eco.spef
set after [eco_figures $scenes]
report_figures after $after
lassign [margin_misses $after] setup_left hold_left limits_left
if {$setup_left || $hold_left || $limits_left} {
  puts "ECO: $setup_left scenes still miss the setup margin, $hold_left the hold margin, $limits_left limit violations"
}
report_stage 14_eco
