# ECO 1: read and clear counters

source flow/common.tcl
read_libraries $timing_corners
read_db $::env(ECO_START_DB)
puts "Opened $::env(ECO_START_DB)"
set ::clock_tree_built 1
time_design

set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
set eco_prefix eco1_

# Find registers by their RTL names
# The database escapes the brackets of the names and synthesis appends the cell kind after a dollar sign.
set registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(u_[a-z_0-9]+\.[a-z_0-9]+(\[[0-9]+\])?)\$_} $name -> register]} {
    dict set registers $register $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "no register $name in the start database"
  }
  return [dict get $::registers $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

# The inverted output of a register, the only output of the kit's scan flops
proc register_qn {name} {
  return [pin_net [register $name] QN]
}

# Add a cell beside an anchor cell and connect its pins
set added {}
set added_names {}
set touched_nets {}
set net_count 0
proc add_cell {master name anchor connections} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $::eco_prefix$name]
  if {$inst eq "NULL"} {
    error "cannot add $name of $master"
  }
  lassign [$anchor getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
    lappend ::touched_nets $net
  }
  lappend ::added $inst
  dict set ::added_names [$inst getName] 1
  return $inst
}

# Give a cell output a new net of its own
proc add_output {inst pin} {
  set net [odb::dbNet_create $::block $::eco_prefix[incr ::net_count]]
  $net setSigType SIGNAL
  [$inst findITerm $pin] connect $net
  return $net
}

# Move a register's data input to a new net, returning the old one
proc detach_d {inst} {
  set iterm [$inst findITerm D]
  set old [$iterm getNet]
  $iterm disconnect
  lappend ::touched_nets $old
  return $old
}

set db [ord::get_db]

# Let the global router follow every change from here
global_route -start_incremental

# Decode opcode 13 in cycle 2, where the status is formed
# Opcode 13 now has status 0, or 2 for a client number of 12 or above, instead of 1.
set word_opcode_n {}
foreach bit {0 1 2 3} {
  lappend word_opcode_n [register_qn u_config_regs.word_opcode\[$bit\]]
}
set word_client_n {}
foreach bit {0 1 2 3 4} {
  lappend word_client_n [register_qn u_config_regs.word_client\[$bit\]]
}
set status_low [register u_config_regs.stage_status\[0\]]
set status_high [register u_config_regs.stage_status\[1\]]

set gate [add_cell NOR3x1_ASAP7_75t_R word_ones $status_low \
  [list A [lindex $word_opcode_n 3] B [lindex $word_opcode_n 2] C [lindex $word_opcode_n 0]]]
set word_ones [add_output $gate Y]
set gate [add_cell AND2x2_ASAP7_75t_R word_is13 $status_low [list A $word_ones B [lindex $word_opcode_n 1]]]
set word_is13 [add_output $gate Y]
set gate [add_cell NAND2x1_ASAP7_75t_R word_not13 $status_low [list A $word_ones B [lindex $word_opcode_n 1]]]
set word_not13 [add_output $gate Y]

# Client numbers 12 to 31 are out of range
set gate [add_cell OR2x2_ASAP7_75t_R client_below_12 $status_high [list A [lindex $word_client_n 3] B [lindex $word_client_n 2]]]
set client_below_12 [add_output $gate Y]
set gate [add_cell NAND2x1_ASAP7_75t_R client_out_of_range $status_high [list A [lindex $word_client_n 4] B $client_below_12]]
set client_out_of_range [add_output $gate Y]

# Clear the unknown-opcode bit and set the range bit
set old [detach_d $status_low]
set gate [add_cell AND2x2_ASAP7_75t_R status_low $status_low [list A $old B $word_not13]]
[$status_low findITerm D] connect [add_output $gate Y]
set old [detach_d $status_high]
set gate [add_cell AO21x1_ASAP7_75t_R status_high $status_high [list A1 $word_is13 A2 $client_out_of_range B $old]]
[$status_high findITerm D] connect [add_output $gate Y]

# Decode opcode 13 in cycle 7, where the response is formed
set last_opcode_n {}
foreach bit {16 17 18 19} {
  lappend last_opcode_n [register_qn u_config_regs.stage_opcode\[$bit\]]
}
lassign $last_opcode_n opcode0_n opcode1_n opcode2_n opcode3_n
set last_valid_n [register_qn u_config_regs.stage_valid\[4\]]
set opcode_bit2 [register u_config_regs.stage_opcode\[18\]]

set gate [add_cell NOR3x1_ASAP7_75t_R last_ones $opcode_bit2 [list A $opcode3_n B $opcode2_n C $opcode0_n]]
set last_ones [add_output $gate Y]
set gate [add_cell AND2x2_ASAP7_75t_R last_is13 $opcode_bit2 [list A $last_ones B $opcode1_n]]
set last_is13 [add_output $gate Y]
set gate [add_cell NAND2x1_ASAP7_75t_R last_not13 $opcode_bit2 [list A $last_ones B $opcode1_n]]
set last_not13 [add_output $gate Y]

# Let the response logic read opcode 13 as opcode 9
# Bit 2 of the last opcode is read as 0 when bits 3, 1 and 0 are 1, 0 and 1. Of the opcodes
# that the response and the sticky-flag clear decode, this turns only 13 into 9, so the response
# fields of opcode 13 are those of opcode 9. The scan chain keeps the register's own output.
set gate [add_cell NOR2x1_ASAP7_75t_R last_bits_3_0 $opcode_bit2 [list A $opcode3_n B $opcode0_n]]
set last_bits_3_0 [add_output $gate Y]
set gate [add_cell AND2x2_ASAP7_75t_R last_as_9 $opcode_bit2 [list A $last_bits_3_0 B $opcode1_n]]
set last_as_9 [add_output $gate Y]
set gate [add_cell OR2x2_ASAP7_75t_R last_bit2_n $opcode_bit2 [list A $opcode2_n B $last_as_9]]
set last_bit2_n [add_output $gate Y]
set moved 0
foreach iterm [$opcode2_n getITerms] {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {$iterm eq [$opcode_bit2 findITerm QN] || $pin eq "SI" || [dict exists $added_names [$inst getName]]} {
    continue
  }
  $iterm disconnect
  $iterm connect $last_bit2_n
  incr moved
}
lappend touched_nets $opcode2_n
puts "ECO cells: $moved loads of the last opcode's bit 2 read the new decode"

# Put bit 2 back into the echoed opcode of a response word
# The output register's response bit gives exactly when the word is a response, out of reset.
set echo_bit [register u_out_stage.out_block0\[62\]]
set response_next [pin_net [register u_out_stage.out_response] D]
set old [detach_d $echo_bit]
set gate [add_cell AO21x1_ASAP7_75t_R echo_bit2 $echo_bit [list A1 $last_is13 A2 $response_next B $old]]
[$echo_bit findITerm D] connect [add_output $gate Y]

# Clear the served client's counters in the response cycle
set gate [add_cell OR2x4_ASAP7_75t_R keep_counters $opcode_bit2 [list A $last_not13 B $last_valid_n]]
set keep_counters [add_output $gate Y]

set counters_width 24
set gated 0
foreach client {0 1 2 3 4 5 6 7 8 9 10 11} {
  set selected_n [register_qn u_config_regs.last_select\[$client\]]
  foreach counter {inserted deleted} {
    set first [register u_config_regs.$counter\[[expr {$client * $counters_width}]\]]
    set gate [add_cell OR2x2_ASAP7_75t_R keep_${counter}_$client $first [list A $keep_counters B $selected_n]]
    set keep [add_output $gate Y]
    for {set bit 0} {$bit < $counters_width} {incr bit} {
      set index [expr {$client * $counters_width + $bit}]
      set flop [register u_config_regs.$counter\[$index\]]
      set old [detach_d $flop]
      set gate [add_cell AND2x2_ASAP7_75t_R clear_${counter}_$index $flop [list A $old B $keep]]
      [$flop findITerm D] connect [add_output $gate Y]
      incr gated
    }
  }
}
puts "ECO cells: [llength $added] added, $gated counter inputs gated"

# Place the new cells in free sites beside their anchors
# Every start cell is locked, so the legalizer moves only the new ones.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $added_names [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_connect
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Measure how far the legalizer put each new cell from its anchor
set dbu [$block getDbUnitsPerMicron]
set farthest 0.0
foreach inst $added {
  lassign [$inst getLocation] x y
  set net [[$inst findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] load_x load_y
    set distance [expr {(abs($x - $load_x) + abs($y - $load_y)) / double($dbu)}]
    if {$distance > $farthest} {
      set farthest $distance
    }
  }
}
puts [format "ECO cells: farthest new cell lies %.1f um from a load" $farthest]

# Route the new nets and those whose pins changed
set rerouted 0
foreach net [lsort -unique $touched_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "ECO nets: [expr {[llength [lsort -unique $touched_nets]]}] nets touched, $rerouted wires removed, $net_count new nets"
global_route -end_incremental
detailed_route -output_drc $reports/13_counters_drc.rpt \
  -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top -verbose 1
detailed_route -check_only -output_drc $reports/13_counters_drc_check.rpt

# Count the violations that the check leaves
set report [open $reports/13_counters_drc_check.rpt]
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

# Save the database and its parasitics for the repair stage
check_supplies
save_stage 13_counters
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/13_counters.spef
read_spef $build/13_counters.spef
set scenes [concat $timing_corners [add_shift_mode $timing_corners]]
report_stage 13_counters
report_corners $scenes
