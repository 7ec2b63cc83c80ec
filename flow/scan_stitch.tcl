# Scan chains by location, one functional domain per chain

source [file join [file dirname [info script]] setup.tcl]

load_stage 2_1_gplace
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8

# Domains
#
# Every flop sees scan_clk in shift, so a flop's domain is the clock
# controller that its clock pin leads back to, through buffers, inverters
# and clock gates.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set domain_of_net [dict create]
proc clock_domain {inst} {
  set iterm [$inst findITerm CLK]
  set visited {}
  while {$iterm ne "NULL" && [llength $visited] < 40} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    if {[dict exists $::domain_of_net [$net getId]]} {
      set domain [dict get $::domain_of_net [$net getId]]
      foreach id $visited {
        dict set ::domain_of_net $id $domain
      }
      return $domain
    }
    lappend visited [$net getId]
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set source [$driver getInst]
    if {[regexp {^u_(core|chan|reg)_occ\.} [plain_name $source] -> domain]} {
      foreach id $visited {
        dict set ::domain_of_net $id $domain
      }
      return $domain
    }
    set iterm [$source findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$source findITerm A]
    }
  }
  error "no clock controller found behind [plain_name $inst]"
}

set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  dict lappend flops [clock_domain $inst] $inst
}

# Chains per domain, in proportion to its flops and at least one each
set total 0
dict for {domain members} $flops {
  incr total [llength $members]
}
set share [dict create]
set assigned 0
dict for {domain members} $flops {
  set exact [expr {double($chain_count) * [llength $members] / $total}]
  set chains [expr {max(1, int($exact))}]
  dict set share $domain $chains
  dict set remainder $domain [expr {$exact - $chains}]
  incr assigned $chains
}
while {$assigned != $chain_count} {
  set order [lsort -real -decreasing -stride 2 -index 1 $remainder]
  if {$assigned < $chain_count} {
    set domain [lindex $order 0]
    dict incr share $domain
    dict set remainder $domain [expr {[dict get $remainder $domain] - 1}]
    incr assigned
  } else {
    set domain [lindex $order end-1]
    if {[dict get $share $domain] == 1} {
      error "more domains than scan chains"
    }
    dict incr share $domain -1
    dict set remainder $domain [expr {[dict get $remainder $domain] + 1}]
    incr assigned -1
  }
}

# Order by location
#
# Each domain's flops are walked in horizontal bands of 20 rows, west to
# east and back, and the walk is cut into that domain's chains.
set band [expr {round(5.4 * $dbu)}]
proc serpentine {members} {
  set keyed {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    set row [expr {$y / $::band}]
    set along [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $row $along $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap item $keyed {lindex $item 2}]
}

set chains {}
foreach domain [lsort [dict keys $flops]] {
  set walk [serpentine [dict get $flops $domain]]
  set pieces [dict get $share $domain]
  set length [expr {double([llength $walk]) / $pieces}]
  for {set piece 0} {$piece < $pieces} {incr piece} {
    set first [expr {round($piece * $length)}]
    set last [expr {round(($piece + 1) * $length) - 1}]
    lappend chains [list $domain [lrange $walk $first $last]]
  }
}

# Stitching
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# Removes what drove a scan output before it was stitched (tie cells and
# buffers that now drive nothing)
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set driver [net_driver $net]
    if {$loads > 0 || $driver eq ""} {
      return
    }
    set inst [$driver getInst]
    set upstream "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set upstream [$iterm getNet]
      }
    }
    puts "removing [plain_name $inst], which drove only a scan output"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
}

set scan_out_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
# The gates take test_mode behind its port buffer
set test_mode_buffer [[lindex [[port_net test_mode] getITerms] 0] getInst]
set test_mode_net [[$test_mode_buffer findITerm Y] getNet]

set report [open $report_dir/scan_chains.rpt w]
puts $report [format "%-5s %-6s %6s  %-s" chain domain flops "first / last"]
set index 0
foreach chain $chains {
  lassign $chain domain members
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $members {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  set last [lindex $members end]
  if {[is_sync_first_stage $last]} {
    error "chain $index ends on the first stage of a synchronizer"
  }
  set out [$block findBTerm "scan_out\[$index\]"]
  if {$out eq "NULL"} {
    error "port scan_out\[$index\] is missing"
  }
  set old_net [$out getNet]
  $out disconnect
  if {$old_net ne "NULL"} {
    remove_dead_drivers $old_net
  }

  # scan_out stays 0 in functional mode, as the interface promises, so each
  # chain leaves through an AND with test_mode.
  set gate [odb::dbInst_create $block $scan_out_master "scan_out_gate_$index"]
  set gate_net [odb::dbNet_create $block "scan_out_chain_$index"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode_net
  [$gate findITerm Y] connect $gate_net
  $out connect $gate_net
  set last_box [$last getBBox]
  $gate setLocation [$last_box xMin] [$last_box yMin]
  $gate setPlacementStatus PLACED

  puts $report [format "%-5d %-6s %6d  %s / %s" $index $domain [llength $members] \
    [plain_name [lindex $members 0]] [plain_name $last]]
  incr index
}
close $report
set report [open $report_dir/scan_chains.rpt]
puts [read $report]
close $report

# Scan port buffers
#
# The scan ports only now drive or read cells, so they get their buffers
# here, at the pin. The legalizer below finds them a row nearby.
set core [$block getCoreArea]
proc pin_location {bterm} {
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$::core xMin]), [$::core xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$::core yMin]), [$::core yMax])}]
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

for {set index 0} {$index < $chain_count} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell $port_input_buffer \
    -location [pin_location $bterm] -buffer_name scan_in_buffer -net_name scan_in_buffered
  set bterm [$block findBTerm "scan_out\[$index\]"]
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell $port_output_buffer \
    -location [pin_location $bterm] -buffer_name scan_out_buffer -net_name scan_out_buffered
}

set missing [unbuffered_ports {core_clk chan_clk reg_clk scan_clk}]
if {[llength $missing] > 0} {
  error "[llength $missing] ports meet logic with no buffer: [lrange $missing 0 9]"
}
hold_port_nets {core_clk chan_clk reg_clk scan_clk}

# Spare cells, once the chains are stitched and before legalization
source [file join [file dirname [info script]] spares.tcl]

# Slew, load and fanout repair on the stitched netlist, then legal places
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose -report_file_name $report_dir/placement_check.rpt

# Supplies of the cells that placement added
global_connect
set unpowered 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unpowered
    }
  }
}
if {$unpowered > 0} {
  error "$unpowered supply pins are not connected"
}

save_stage 2_place
