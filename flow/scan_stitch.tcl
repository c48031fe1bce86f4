# Scan chains stitched by location

source flow/common.tcl
open_stage 7_global_place

set block [ord::get_db_block]
set band [expr {round($scan_row_band * [$block getDbUnitsPerMicron])}]

# Scan flops by domain
set flops [dict create clk_flx {} clk_odu {}]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_domain $inst]
  if {![dict exists $flops $domain]} {
    error "[$inst getName] is clocked from neither clk_flx nor clk_odu"
  }
  dict lappend flops $domain $inst
}
set total [expr {[llength [dict get $flops clk_flx]] + [llength [dict get $flops clk_odu]]}]

# Stretch the chains when the flops overflow them
# The chains are still built, evenly, so that placement can go on; the floorplan and scan
# check then fails on the chain length.
set chain_length $scan_chain_length
if {$total > $scan_chains * $scan_chain_length} {
  set chain_length [expr {int(ceil(1.03 * $total / $scan_chains))}]
  puts "Warning: $total scan flops overflow $scan_chains chains of $scan_chain_length, so chains of up to $chain_length are built"
}

# Chains for each domain in proportion to its flops, none longer than the limit
set flx_count [llength [dict get $flops clk_flx]]
set odu_count [llength [dict get $flops clk_odu]]
set flx_chains [expr {max(1, int(ceil(double($flx_count) / $chain_length)), round(double($scan_chains) * $flx_count / $total))}]
set flx_chains [expr {min($flx_chains, $scan_chains - int(ceil(double($odu_count) / $chain_length)))}]
set chain_counts [dict create clk_flx $flx_chains clk_odu [expr {$scan_chains - $flx_chains}]]
dict for {domain count} $chain_counts {
  if {$count < 1 || [llength [dict get $flops $domain]] > $count * $chain_length} {
    error "[llength [dict get $flops $domain]] scan flops of $domain do not fit $count chains of $chain_length"
  }
}

# A first stage of a synchronizer reads a port or a register of another domain, through
# buffers and inverters at most
proc first_stage {inst domain} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 20} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    if {[is_register $driver]} {
      return [expr {[clock_domain $driver] ne $domain}]
    }
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Horizontal bands, each walked as a snake across the band's rows of flops
proc order_chain {insts} {
  set rows [dict create]
  foreach inst $insts {
    lassign [location $inst] x y
    dict lappend rows [expr {$y / $::band}] [list $x $inst]
  }
  set ordered {}
  set forward 1
  foreach row [lsort -integer [dict keys $rows]] {
    set members [lsort -integer -index 0 [dict get $rows $row]]
    if {!$forward} {
      set members [lreverse $members]
    }
    foreach member $members {
      lappend ordered [lindex $member 1]
    }
    set forward [expr {!$forward}]
  }
  return $ordered
}

set chains {}
foreach domain {clk_flx clk_odu} {
  set members [lsort -integer -index 0 [lmap inst [dict get $flops $domain] { list [lindex [location $inst] 1] $inst }]]
  set count [dict get $chain_counts $domain]
  set size [llength $members]
  for {set part 0} {$part < $count} {incr part} {
    set start [expr {$part * $size / $count}]
    set end [expr {($part + 1) * $size / $count - 1}]
    set chain [order_chain [lmap member [lrange $members $start $end] { lindex $member 1 }]]
    # Never end a chain on a synchronizer's first stage
    for {set at [expr {[llength $chain] - 1}]} {$at >= 0 && [first_stage [lindex $chain $at] $domain]} {incr at -1} {}
    if {$at < 0} {
      error "a chain of $domain holds only first stages"
    }
    set chain [concat [lreplace $chain $at $at] [list [lindex $chain $at]]]
    lappend chains [list $domain $chain]
  }
}
if {[llength $chains] != $scan_chains} {
  error "made [llength $chains] chains, not $scan_chains"
}

# Ports of the chains in order along the south edge, so that the chains do not cross
proc port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return $bterm
}

# The RTL ties the scan outputs: drop the tie and its net
proc free_output {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match TIE* [[$inst getMaster] getName]]} {
      error "[$bterm getName] is driven by [$inst getName], not by a tie cell"
    }
    odb::dbInst_destroy $inst
  }
  $bterm disconnect
  odb::dbNet_destroy $net
}

set chains [lsort -integer -index 2 [lmap chain $chains {
  lassign $chain domain members
  list $domain $members [lindex [location [lindex $members 0]] 0]
}]]
set report [open $build/scan_chains.txt w]
set index 0
foreach chain $chains {
  lassign $chain domain members
  set in [port "scan_in\[$index\]"]
  set out [port "scan_out\[$index\]"]
  set net [$in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $in connect $net
  }
  foreach inst $members {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $net
    }
  }
  free_output $out
  $out connect $net
  puts $report "chain $index $domain [llength $members] [join [lmap inst $members { $inst getName }] { }]"
  puts [format "Chain %2d %s %3d flops" $index $domain [llength $members]]
  incr index
}
close $report
puts "Chains: $index, scan flops $total"

time_design
check_endpoints

save_stage 8_scan_stitch
write_verilog -remove_cells [list $tap_master] $build/8_scan_stitch.v
