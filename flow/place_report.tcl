# Timing and congestion of the placed design

source [file join [file dirname [info script]] setup.tcl]

load_stage 2_place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

estimate_parasitics -placement

# Timing at SS, with the uncertainties and derates of the SDC
set summary {}
lappend summary [format "%-10s %12s %12s" clock "setup (ps)" "hold (ps)"]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set line [format "%-10s" $name]
  foreach delay {max min} {
    set paths [find_timing_paths -path_group $name -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
      append line [format " %12s" -]
    } else {
      append line [format " %12.1f" [get_property [lindex $paths 0] slack]]
    }
  }
  lappend summary $line
}
lappend summary [format "setup TNS %.1f ps, hold TNS %.1f ps" \
  [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
  [expr {[sta::total_negative_slack_cmd min] * 1e12}]]

set timing_file $report_dir/place_timing.rpt
set timing [open $timing_file w]
puts $timing [join $summary \n]
puts $timing ""
close $timing
report_checks -path_delay max -group_path_count 10 -format end >> $timing_file
report_checks -path_delay min -group_path_count 5 -format end >> $timing_file
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} >> $timing_file
puts [join $summary \n]

# Global route
#
# The router takes a quarter off every layer's tracks for the detailed
# router's own detours, as the kit's flow does.
set adjustment 0.25
set_global_routing_layer_adjustment $signal_layers $adjustment
global_route -verbose -allow_congestion -congestion_report_file $report_dir/congestion_markers.rpt
set guide_file $pnr_dir/2_place.guide
write_guides $guide_file

# Slice boundaries
#
# Every guide box on a horizontal layer that spans a boundary between two
# buffer slices is one wire across it. The wires are counted by band (north
# of the macros, beside them and south of them) against the tracks there.
set core [$block getCoreArea]
set slice_width [expr {([$core xMax] - [$core xMin]) / 4.0}]
set boundaries {}
for {set slice 1} {$slice < 4} {incr slice} {
  lappend boundaries [expr {round([$core xMin] + $slice * $slice_width)}]
}

set macro_low [$core yMax]
set macro_high [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set macro_low [expr {min($macro_low, [$box yMin])}]
    set macro_high [expr {max($macro_high, [$box yMax])}]
  }
}
set bands [list \
  north [list $macro_high [$core yMax]] \
  macros [list $macro_low $macro_high] \
  south [list [$core yMin] $macro_low]]

set tech [ord::get_db_tech]
set horizontal {}
foreach layer_name {M2 M4 M6} {
  set grid [$block findTrackGrid [$tech findLayer $layer_name]]
  set lines [$grid getGridY]
  dict for {band span} $bands {
    lassign $span y0 y1
    set tracks 0
    foreach y $lines {
      if {$y >= $y0 && $y < $y1} {
        incr tracks
      }
    }
    dict set capacity $layer_name $band $tracks
  }
  lappend horizontal $layer_name
}

set demand [dict create]
set guides [open $guide_file]
while {[gets $guides line] >= 0} {
  if {[llength $line] != 5} {
    continue
  }
  lassign $line x0 y0 x1 y1 layer_name
  if {[lsearch -exact $horizontal $layer_name] < 0} {
    continue
  }
  set y [expr {($y0 + $y1) / 2}]
  dict for {band span} $bands {
    if {$y >= [lindex $span 0] && $y < [lindex $span 1]} {
      break
    }
  }
  foreach x $boundaries {
    if {$x0 < $x && $x1 > $x} {
      dict incr demand "$x $layer_name $band"
    }
  }
}
close $guides

set boundary_file [open $report_dir/slice_boundaries.rpt w]
puts $boundary_file [format "%-10s %-6s %-7s %7s %7s %7s" \
  boundary layer band wires tracks "use %"]
set index 1
foreach x $boundaries {
  foreach layer_name $horizontal {
    dict for {band span} $bands {
      set wires 0
      if {[dict exists $demand "$x $layer_name $band"]} {
        set wires [dict get $demand "$x $layer_name $band"]
      }
      set tracks [dict get $capacity $layer_name $band]
      set usable [expr {max(1.0, $tracks * (1.0 - $adjustment))}]
      puts $boundary_file [format "pc%d|pc%d    %-6s %-7s %7d %7d %7.1f" \
        [expr {$index - 1}] $index $layer_name $band $wires $tracks \
        [expr {100.0 * $wires / $usable}]]
    }
  }
  incr index
}
close $boundary_file

set boundary_file [open $report_dir/slice_boundaries.rpt]
puts [read $boundary_file]
close $boundary_file

# Constraint gaps
#
# Checked last, so that the reports above are written whatever is found.
# check_setup lists pins as unconstrained when their only timed paths start
# at an input without a clock (scan_en under its max delay), so each listed
# pin is looked up once more. Scan-enable pins are many and all alike, so
# they are passed by name.
set gaps_file $report_dir/constraint_gaps.rpt
check_setup -verbose -no_clock -generated_clocks -loops > $gaps_file
check_setup -verbose -unconstrained_endpoints >> $gaps_file
# Spare cells have every input tied, so their flops are unclocked and
# their inputs unconstrained by design, and their pins are left out.
set gaps [open $gaps_file]
set open_ends {}
set other_gaps {}
set unclocked {}
set heading ""
foreach line [split [read $gaps] \n] {
  if {[string match "  *" $line]} {
    set name [string trim $line]
    if {[string match "spare_*" $name] || [string match "*/SE" $name]} {
      continue
    }
    if {[string match "*unclocked*" $heading]} {
      lappend unclocked $name
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || [llength [find_timing_paths -to $pin -path_delay max]] == 0} {
      lappend open_ends $name
    }
  } elseif {[string match "*unclocked register/latch pins*" $line]} {
    set heading $line
  } elseif {$line ne "" && ![string match "*unconstrained endpoints*" $line]} {
    set heading $line
    lappend other_gaps $line
  } else {
    set heading $line
  }
}
if {[llength $unclocked] > 0} {
  lappend other_gaps "[llength $unclocked] unclocked register pins outside the spare cells: [lrange $unclocked 0 9]"
}
close $gaps
if {[llength $open_ends] > 0 || [llength $other_gaps] > 0} {
  puts [join [concat $other_gaps [lrange $open_ends 0 20]] \n]
  error "the flow constraints leave [llength $open_ends] endpoints open and\
    [llength $other_gaps] other gaps, listed in $gaps_file"
}

# Summary, written last as the stage's target
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
lappend summary [format "standard cells after placement %.1f um2 in %d instances" \
  $cell_area [llength [$block getInsts]]]
set summary_file [open $report_dir/place_summary.rpt w]
puts $summary_file [join $summary \n]
close $summary_file
