# Timing of the routed block under a handed SDC against the project's own
#
# CHECK_STEP=time runs one mode at one corner under one SDC and writes the
# worst slacks. CHECK_STEP=compare reads the handed and own results of every
# mode and corner and writes the table.

proc env_value {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

set step [env_value CHECK_STEP]

if {$step eq "time"} {
  set ::env(PNR_THREADS) 1
  source [file join [file dirname [info script]] .. flow setup.tcl]

  set mode [env_value CHECK_MODE]
  set corner [env_value CHECK_CORNER]
  set sdc [file normalize [env_value CHECK_SDC]]
  set netlist [file normalize [env_value CHECK_NETLIST]]
  set spef [file normalize [env_value CHECK_SPEF]]
  set result [env_value CHECK_RESULT]
  if {![dict exists $corner_process $corner]} {
    error "no corner $corner"
  }
  foreach file [list $sdc $netlist $spef] {
    if {![file readable $file]} {
      error "$file is missing"
    }
  }
  file delete $result

  # Libraries of the corner and the macro's typical view
  foreach lib [corner_liberty [dict get $corner_process $corner]] {
    read_liberty $lib
  }
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $macro_lef

  read_verilog $netlist
  link_design $top_module
  read_spef $spef

  # Constraints as sign-off reads them
  set ::clock_tree_built 1
  source $sdc
  set_propagated_clock [all_clocks]
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1

  # An SDC that asked for arrivals leaves each net's reduced model in
  # place, which a later set_load does not reach. Reading the parasitics
  # again drops it.
  read_spef $spef

  proc report_text {args} {
    utl::redirectStringBegin
    set failed [catch {uplevel 1 $args} message]
    set text [utl::redirectStringEnd]
    if {$failed} {
      error $message
    }
    return $text
  }

  set annotation [report_text report_parasitic_annotation]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "parasitic annotation not reported: $annotation"
  }

  set lines {}
  foreach side {max min} {
    set check [dict get {max setup min hold} $side]
    foreach group [lsort [sta::path_group_names]] {
      if {$group eq "unconstrained"} {
        continue
      }
      set ends [sta::find_timing_paths -path_delay $side -path_group [list $group] \
                  -group_path_count 1 -endpoint_path_count 1]
      if {[llength $ends] == 0} {
        continue
      }
      set slack [sta::time_sta_ui [[lindex $ends 0] slack]]
      lappend lines [list $check $group [format %.4f $slack]]
    }
    lappend lines [list violations_$check {} [sta::endpoint_violation_count $side]]
  }

  # Counts from check_setup, which prints nothing where there are none
  lappend lines [list endpoints {} [sta::endpoint_count]]
  foreach {kind option} {
    unconstrained -unconstrained_endpoints
    no_input_delay -no_input_delay
    no_output_delay -no_output_delay
  } {
    set text [string trim [report_text check_setup $option]]
    set count 0
    if {$text ne "" && ![regexp {There (?:are|is) (\d+) } $text -> count]} {
      error "check_setup $option printed what this script cannot read: $text"
    }
    lappend lines [list $kind {} $count]
  }
  lappend lines [list unannotated {} $unannotated]

  set channel [open $result.new w]
  puts $channel [join $lines \n]
  close $channel
  file rename -force $result.new $result
  puts "[join $lines \n]"

} elseif {$step eq "compare"} {
  set own_dir [env_value CHECK_OWN_DIR]
  set handed_dir [env_value CHECK_HANDED_DIR]
  set table_file [env_value CHECK_TABLE]
  set modes [env_value CHECK_MODES "func shift capture"]
  set corners [env_value CHECK_CORNERS "slow fast"]
  set tolerance [env_value CHECK_TOLERANCE_PS 1.0]

  proc read_result {file} {
    if {![file readable $file]} {
      error "$file is missing: its timing session did not finish"
    }
    set channel [open $file]
    set found {}
    foreach line [split [string trim [read $channel]] \n] {
      lassign $line kind group value
      dict set found [list $kind $group] $value
    }
    close $channel
    return $found
  }

  set rows {}
  set failures 0
  set worst {}
  foreach mode $modes {
    foreach corner $corners {
      dict set worst "$mode $corner" 0.0
      set own [read_result $own_dir/${mode}_$corner.txt]
      set handed [read_result $handed_dir/${mode}_$corner.txt]
      foreach key [lsort -unique [concat [dict keys $own] [dict keys $handed]]] {
        lassign $key kind group
        set own_value [expr {[dict exists $own $key] ? [dict get $own $key] : "-"}]
        set handed_value [expr {[dict exists $handed $key] ? [dict get $handed $key] : "-"}]
        if {$own_value eq "-" || $handed_value eq "-"} {
          set difference -
          set verdict FAIL
        } elseif {$kind in {setup hold}} {
          set difference [format %.4f [expr {$handed_value - $own_value}]]
          set verdict [expr {abs($difference) <= $tolerance ? "ok" : "FAIL"}]
          if {abs($difference) > abs([dict get $worst "$mode $corner"])} {
            dict set worst "$mode $corner" $difference
          }
        } else {
          set difference [expr {$handed_value - $own_value}]
          set verdict [expr {$difference == 0 ? "ok" : "FAIL"}]
        }
        if {$verdict ne "ok"} {
          incr failures
        }
        lappend rows [list $mode $corner $kind [expr {$group eq "" ? "-" : $group}] $own_value $handed_value $difference $verdict]
      }
    }
  }

  set format "%-8s %-6s %-18s %-14s %14s %14s %10s %s"
  set table [list "SDC check: the handed block SDC of each mode and corner against the mode files" \
               "Slacks in ps, worst path of each path group (capturing clock); tolerance $tolerance ps." \
               "Counts (exact match) are endpoints, violations, unconstrained endpoints, ports without a budget and unannotated drivers." \
               "" \
               [format $format mode corner check group own handed difference verdict]]
  foreach row $rows {
    lappend table [format $format {*}$row]
  }
  lappend table "" "Worst slack difference (ps)"
  dict for {case difference} $worst {
    lappend table [format "%-8s %-6s %10.4f" {*}$case $difference]
  }
  lappend table "" [expr {$failures ? "FAIL: $failures rows beyond tolerance or missing" : "PASS: [llength $rows] rows within tolerance"}]
  set channel [open $table_file w]
  puts $channel [join $table \n]
  close $channel
  puts [join $table \n]
  if {$failures} {
    exit 1
  }
} else {
  error "CHECK_STEP must be time or compare, not $step"
}
