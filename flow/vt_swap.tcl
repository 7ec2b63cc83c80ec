# Threshold swap of listed cells on a routed block, wires kept
#
# A threshold variant has the footprint and pin shapes of the cell it
# replaces, so every wire stays and only the base layers of the swapped
# cells change. The stage stops on a cell whose new master differs in size or
# in any pin shape, since the wires would then no longer meet the pins.

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] timing.tcl]

set start_dir [env_or VTSWAP_START $repo_dir/build/pnr]
set swap_list [env_or VTSWAP_LIST ""]
if {$swap_list eq "" || ![file exists $swap_list]} {
  error "no swap list: set VTSWAP_LIST"
}

read_liberty_files {slow fast}
read_db $start_dir/final.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set db [ord::get_db]
set block [ord::get_db_block]

proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

# Swaps
set stream [open $swap_list]
set swapped {}
while {[gets $stream line] >= 0} {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign [split $line ,] name new_name
  if {$name eq "instance"} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in the start"
  }
  set old [$inst getMaster]
  set new [$db findMaster $new_name]
  if {$new eq "NULL"} {
    error "no master $new_name"
  }
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    error "$new_name is not the footprint of [$old getName] ($name)"
  }
  if {[pin_shapes $old] ne [pin_shapes $new]} {
    error "$new_name has other pin shapes than [$old getName] ($name)"
  }
  lappend swapped [list $name [$old getName] $new_name]

  # The RTL's own kit cells carry dont_touch against the repair steps, and
  # keep it after this deliberate swap
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $new
  $inst setDoNotTouch $kept
}
close $stream
if {[llength $swapped] == 0} {
  error "the swap list $swap_list names no cell"
}

set physical_cells [concat $tap_master $filler_cells]
write_db $pnr_dir/5_eco.odb
write_def $pnr_dir/5_eco.def
write_verilog -remove_cells $physical_cells $pnr_dir/final.v

# Parasitics and timing of the swapped block
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics
write_spef $pnr_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $pnr_dir/final.spef
}
read_constraints_after_tree
write_sdc -no_timestamp $pnr_dir/final.sdc

# Each swapped cell's worst setup and hold at its outputs' loads, since a
# faster clock-to-output takes hold margin from the path into the next stage
set report [open $report_dir/vt_swap.rpt w]
puts $report [format "%-64s %-26s %-26s %9s %9s" instance from to "setup SS" "hold FF"]
foreach item $swapped {
  lassign $item name old_name new_name
  set pin [get_pins [string map {\[ \\\[ \] \\\]} $name]/CLK]
  set setup [find_timing_paths -from $pin -path_delay max -scenes slow]
  set hold [find_timing_paths -from $pin -path_delay min -scenes fast]
  set setup_slack [expr {[llength $setup] ? [format %.1f [get_property [lindex $setup 0] slack]] : "-"}]
  set hold_slack [expr {[llength $hold] ? [format %.1f [get_property [lindex $hold 0] slack]] : "-"}]
  puts $report [format "%-64s %-26s %-26s %9s %9s" $name $old_name $new_name $setup_slack $hold_slack]
}
close $report
set summary [timing_summary "after the threshold swap of [llength $swapped] cells, own extraction"]
set summary_file [open $report_dir/vt_swap_timing.rpt w]
puts $summary_file $summary
close $summary_file

file copy -force $pnr_dir/5_eco.odb $pnr_dir/final.odb
file copy -force $pnr_dir/5_eco.def $pnr_dir/final.def
puts "swapped [llength $swapped] cells, see $report_dir/vt_swap.rpt"
