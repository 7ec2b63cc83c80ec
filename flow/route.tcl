# Global and detailed routing, fill, and the routed block's files

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] timing.tcl]

open_stage 3_cts {slow fast}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set_dont_use $dont_use_cells
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_constraints_after_tree

# Macro pin edges
#
# A macro's pins lie on M4 along one edge, 24 nm from the ends of its wide
# M4 supply stripes. The router dropped vias onto the pins, and their M4
# enclosures and patches came too close to the stripes (3,430 violations,
# nearly all at macro pins). M5 is blocked over each pin column, from
# 0.2 um outside the edge to 0.1 um inside, so that every pin leaves on M4
# into its pin channel.
set m5 [$tech findLayer M5]
set dbu [$block getDbUnitsPerMicron]
set outside [expr {round(0.2 * $dbu)}]
set inside [expr {round(0.1 * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lassign [[$inst findITerm wclk] getAvgXY] found pin_x pin_y
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x0 [expr {[$box xMin] - $outside}]
    set x1 [expr {[$box xMin] + $inside}]
  } else {
    set x0 [expr {[$box xMax] - $inside}]
    set x1 [expr {[$box xMax] + $outside}]
  }
  odb::dbObstruction_create $block $m5 $x0 [$box yMin] $x1 [$box yMax]
}

# Global route
#
# Signals run on M2 to M7 and clocks on M5 to M7, with a quarter of every
# layer's tracks kept for the detailed router's detours. M8 and M9 carry
# only the grid.
set_global_routing_layer_adjustment $signal_layers 0.25

# Overflow per layer
#
# The router's table counts overflow against the derated tracks. It stops
# its rounds once every gcell edge has real tracks to spare (GRT-9010),
# even where the derated count is still exceeded, so detailed routing is
# held back only by edges that are short of real tracks. Both are reported.
proc check_overflow {route_log file_name} {
  set overflow_file [open $file_name w]
  set derated 0
  set short 0
  set rows 0
  foreach line [split $route_log \n] {
    if {[regexp {^(M[0-9])\s.*\s([0-9]+)\s*$} $line -> layer overflow]} {
      incr derated $overflow
      incr rows
      puts $overflow_file $line
    } elseif {[regexp {^(Layer|Total)\s} $line]} {
      puts $overflow_file $line
    } elseif {[regexp {GRT-9038\].* ([0-9]+) edges short of tracks} $line -> edges]} {
      set short $edges
    }
  }
  if {$rows == 0} {
    close $overflow_file
    error "no per-layer table in the global router's output"
  }
  puts $overflow_file "\noverflow against derated tracks $derated, gcell edges short of real tracks $short"
  close $overflow_file
  puts "global route: overflow against derated tracks $derated, gcell edges short of real tracks $short"
  if {$short > 0} {
    error "global route leaves $short gcell edges short of tracks, see $file_name"
  }
}

set route_command [list global_route -verbose -allow_congestion \
  -congestion_report_file $report_dir/route_congestion.rpt]
tee -variable route_log $route_command
check_overflow $route_log $report_dir/route_overflow.rpt

# Repair on global routes
#
# The routes lengthen some nets over the placement estimate, and setup and
# hold are repaired again. Hold keeps 5 ps in hand here. With the tree's
# 10 ps, some 800 ends that had lost a little to the routed estimate were
# padded once more (2,100 buffers), while only 25 missed hold at all.
estimate_parasitics -global_routing
set summary [timing_summary "after global route"]
global_route -start_incremental
repair_timing -setup -setup_margin 20
repair_hold 5
detailed_placement
tee -variable route_log [list global_route -end_incremental -verbose -allow_congestion \
  -congestion_report_file $report_dir/route_congestion.rpt]
check_overflow $route_log $report_dir/route_overflow.rpt
estimate_parasitics -global_routing
append summary \n\n [timing_summary "after repair on global routes"]

# The globally routed block, from which detailed routing can be tried again
save_stage 4_1_groute
write_guides $pnr_dir/4_1_groute.guide

# Antennas
#
# The kit's technology LEF has no antenna rules, and the kit has no diode
# cell. Should rules appear, the router's bridges must cure them, and the
# check after detailed routing counts what is left.
set antenna_layers {}
foreach layer [$tech getLayers] {
  if {[$layer hasDefaultAntennaRule] || [$layer hasOxide2AntennaRule]} {
    lappend antenna_layers [$layer getName]
  }
}
if {[llength $antenna_layers] > 0} {
  puts "antenna rules on [join $antenna_layers {, }]: repairing with bridges"
  repair_antennas -jumper_only
} else {
  puts "no antenna rules in the technology LEF"
}

# Detailed route
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1

# Fill
#
# Filler cells only: decap cells placed after routing can break spacing to
# the wires.
filler_placement $filler_cells
global_connect
check_placement -verbose -report_file_name $report_dir/route_placement_check.rpt

# Files of the routed block
#
# The database and DEF are written before extraction, which drops the
# router's patches. The DEF takes its name only once the checks below pass.
# The routed block is also the final one until the ECO stage runs.
set physical_cells [concat $tap_master $filler_cells]
write_db $pnr_dir/4_route.odb
write_def $pnr_dir/4_route.def.new
write_verilog -remove_cells $physical_cells $pnr_dir/final.v
write_sdc -no_timestamp $pnr_dir/final.sdc

# Checks of the routed block
detailed_route -check_only -output_drc $report_dir/route_drc_final.rpt
set drc_count [violation_count $report_dir/route_drc_final.rpt]
set antenna_count [check_antennas -report_file $report_dir/route_antenna.rpt]

set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing
append summary \n\n [timing_summary "after detailed route, extracted"]
set cells [cell_counts]
append summary \n [format "router violations %s, antenna violations %s" $drc_count $antenna_count]
append summary \n [format "cells %d, SLVT %.1f %%, HB delay cells %d, fillers %d" \
  [dict get $cells total] [expr {100.0 * [dict get $cells slvt] / [dict get $cells total]}] \
  [dict get $cells hold] [dict get $cells filler]]

set timing_file $report_dir/route_timing.rpt
set timing [open $timing_file w]
puts $timing $summary
puts $timing ""
close $timing
report_checks -path_delay max -scenes slow -group_path_count 5 -format end >> $timing_file
report_checks -path_delay min -scenes fast -group_path_count 5 -format end >> $timing_file
report_checks -path_delay max -scenes slow -group_path_count 1 -fields {slew cap fanout} >> $timing_file
report_checks -path_delay min -scenes fast -group_path_count 1 -fields {slew cap fanout} >> $timing_file
report_check_types -max_slew -max_capacitance -violators >> $timing_file
clock_report $report_dir/route_clocks.rpt
puts $summary

if {$drc_count != 0 || $antenna_count != 0} {
  error "the routed block has $drc_count router and $antenna_count antenna violations"
}
file rename -force $pnr_dir/4_route.def.new $pnr_dir/4_route.def
file copy -force $pnr_dir/4_route.odb $pnr_dir/final.odb
file copy -force $pnr_dir/4_route.def $pnr_dir/final.def
