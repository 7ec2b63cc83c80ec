# Clock and timing reports of the stages behind the tree

# Clock arrival at one pin for one clock, early and late, at one corner
proc clock_arrival {pin clock {scene slow}} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising $clock edge reaches [get_full_name $pin]"
  }
  return [list $early $late]
}

proc mean_register_latency {clock} {
  if {[info exists ::mean_latency($clock)]} {
    return $::mean_latency($clock)
  }
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {[get_property [get_property $pin instance] is_macro]} {
      continue
    }
    lassign [clock_arrival $pin $clock] early late
    set total [expr {$total + ($early + $late) / 2.0}]
    incr count
  }
  set ::mean_latency($clock) [expr {$total / $count}]
  return $::mean_latency($clock)
}

proc forget_latency {clock} {
  unset -nocomplain ::mean_latency($clock)
}

# Clock pins of a domain's tree: its registers and macro pins
set macro_clock_pins {wclk core_clk rclk chan_clk}

proc tree_sinks {clock} {
  set pins [all_registers -clock $clock -clock_pins -edge_triggered]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach {pin pin_clock} $::macro_clock_pins {
      if {$clock in [list $pin_clock scan_clk]} {
        lappend pins [get_pins "[plain_name $inst]/$pin"]
      }
    }
  }
  return $pins
}

# Earliest early and latest late arrival over a tree's sinks, derates in
# and no credit for the shared part of the tree, so that the skew is an
# upper bound
proc tree_figures {clock scene} {
  set early_min 1e9
  set late_max -1e9
  foreach pin [tree_sinks $clock] {
    lassign [clock_arrival $pin $clock $scene] early late
    if {$early < $early_min} {
      set early_min $early
      set early_pin [get_full_name $pin]
    }
    if {$late > $late_max} {
      set late_max $late
      set late_pin [get_full_name $pin]
    }
  }
  return [list $early_min $late_max [expr {$late_max - $early_min}] $early_pin $late_pin]
}

proc clock_report {file_name} {
  set report [open $file_name w]
  puts $report [format "%-9s %-5s %9s %9s %7s  %s" clock corner "early min" "late max" skew "earliest / latest"]
  foreach {clock scenes} {core_clk {slow fast} chan_clk {slow fast} reg_clk {slow fast} scan_clk slow} {
    foreach scene $scenes {
      set figures [tree_figures $clock $scene]
      lassign $figures early late skew early_pin late_pin
      puts $report [format "%-9s %-5s %9.1f %9.1f %7.1f  %s / %s" $clock $scene $early $late $skew $early_pin $late_pin]
      dict set ::clock_result $clock $scene $figures
    }
  }
  puts $report ""
  foreach clock {core_clk chan_clk reg_clk scan_clk} {
    with_output_to_variable text {report_clock_latency -scenes slow -clocks $clock}
    puts $report $text
  }
  close $report
}

# Worst setup at SS and hold at FF per clock
proc timing_summary {title} {
  set lines [list $title [format "%-10s %12s %12s" clock "setup SS" "hold FF"]]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set line [format "%-10s" $name]
    foreach {delay scene} {max slow min fast} {
      set paths [find_timing_paths -path_group $name -path_delay $delay -scenes $scene -group_path_count 1]
      if {[llength $paths] == 0} {
        append line [format " %12s" -]
      } else {
        append line [format " %12.1f" [get_property [lindex $paths 0] slack]]
      }
    }
    lappend lines $line
  }
  lappend lines [format "setup TNS %.1f ps, hold TNS %.1f ps" \
    [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
  set text [join $lines \n]
  puts $text
  return $text
}

# Standard cells by kind, taps and macros left out
proc cell_counts {} {
  set counts [dict create total 0 slvt 0 hold 0 filler 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    if {[string match FILLER* $name]} {
      dict incr counts filler
      continue
    }
    dict incr counts total
    if {[string match *_ASAP7_75t_SL $name]} {
      dict incr counts slvt
    }
    if {[string match HB* $name]} {
      dict incr counts hold
    }
  }
  return $counts
}

# Markers in a router violation report
proc violation_count {file_name} {
  if {![file exists $file_name]} {
    error "no violation report $file_name"
  }
  set count 0
  set in [open $file_name]
  foreach line [split [read $in] \n] {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $in
  return $count
}

# Hold repair with the HB delay cells, then slew and load behind them
#
# A hold cell is a weak driver, and the repair may hang one in front of
# pins far apart. One HB1 drove the waddr pins of two macros a quad apart
# at 374 ps once routed, against the 320 ps limit. The hold cells are held
# while slew and load are repaired, so that the repair buffers behind them
# and never swaps them for faster cells. The 20 % slew margin covers what
# routing and extraction add to the estimate.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

proc repair_hold {margin args} {
  unset_dont_use $::hold_cells
  repair_timing -hold -hold_margin $margin {*}$args
  set_dont_use $::hold_cells

  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match HB* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  repair_design -slew_margin 20 -cap_margin 10
  foreach inst $held {
    $inst setDoNotTouch 0
  }
}
