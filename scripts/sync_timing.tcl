# Settling time of every synchronizer stage-to-stage interval at one corner

proc required_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc optional_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set corner [required_env MTBF_CORNER]
set netlist_file [required_env MTBF_NETLIST]
set spef_file [required_env MTBF_SPEF]
set out_file [required_env MTBF_OUT]
set repo_dir [file dirname [file dirname [file normalize [info script]]]]
set sdc_file [optional_env MTBF_SDC $repo_dir/constraints/wdd_func.sdc]
foreach file [list $netlist_file $spef_file $sdc_file] {
  if {![file exists $file]} {
    error "$file is missing"
  }
}
set roles {SS slow TT typical}
if {![dict exists $roles $corner]} {
  error "MTBF_CORNER is SS or TT, not '$corner'"
}
set_thread_count [optional_env MTBF_THREADS 4]

# Kit views: LEF to link the netlist, Liberty of the corner with the
# standard cells first for the units (ps, fF)
set platform_dir [optional_env FLOW_HOME /opt/orfs/flow]/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
set lib_dir $platform_dir/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
    if {[llength $found] != 1} {
      error "expected one $group $vt $corner library, found [llength $found]"
    }
    read_liberty [lindex $found 0]
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib

# Netlist and parasitics
read_verilog $netlist_file
link_design wdd
read_spef $spef_file

# Constraints in the functional mode, with the variables sign-off sets
set ::WDD_GRADE [optional_env WDD_GRADE standard]
set constraint_vars [list WDD_GRADE $::WDD_GRADE SIGNOFF_MODE func SIGNOFF_CORNER $corner \
  SIGNOFF_ROLE [dict get $roles $corner]]
foreach {name value} $constraint_vars {
  set ::$name $value
  set ::env($name) $value
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# Synchronizer stages
#
# Data stages are <path>.sync_stage<k>[<bit>]$_DFF_P_ (no bit for a single
# one), reset stages <path>_reset_sync.u_stage<k>. The stage count comes from
# the netlist.
set stages [dict create]
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {[regexp {^(.+)\.sync_stage([0-9]+)(?:\[([0-9]+)\])?(?:\$.*)?$} $name -> sync stage bit]} {
    if {$bit eq ""} {
      set bit 0
    }
  } elseif {[regexp {^(.*_reset_sync)\.u_stage([0-9]+)$} $name -> sync stage]} {
    set bit 0
  } else {
    continue
  }
  if {[dict exists $stages $sync $bit $stage]} {
    error "$sync bit $bit has two cells for stage $stage"
  }
  dict set stages $sync $bit $stage $cell
}
if {[dict size $stages] == 0} {
  error "no synchronizer stages found in $netlist_file"
}

proc cell_pin {cell port} {
  set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == $port"]
  if {[llength $pin] != 1} {
    error "[get_full_name $cell] has no pin $port"
  }
  return $pin
}

# Stage-to-stage paths
#
# Settling is the slack with the setup uncertainty put back, because the
# uncertainty is a margin on the clock and no part of the flop's delay.
set rows {}
set pairs 0
foreach sync [lsort [dict keys $stages]] {
  foreach bit [lsort -integer [dict keys [dict get $stages $sync]]] {
    set cells [dict get $stages $sync $bit]
    set count [dict size $cells]
    for {set stage 1} {$stage <= $count} {incr stage} {
      if {![dict exists $cells $stage]} {
        error "$sync bit $bit has $count stages but no stage $stage"
      }
    }
    if {$count < 2} {
      error "$sync bit $bit has a single stage"
    }
    for {set stage 1} {$stage < $count} {incr stage} {
      set from_cell [dict get $cells $stage]
      set to_cell [dict get $cells [expr {$stage + 1}]]
      set from_name [get_full_name $from_cell]
      set to_name [get_full_name $to_cell]
      # with_output_to_variable does not catch report_checks, the timer's own redirect does.
      sta::redirect_string_begin
      report_checks -path_delay max -from [cell_pin $from_cell CLK] -to [cell_pin $to_cell D] \
        -format full_clock_expanded -fields {cap} -digits 3
      set text [sta::redirect_string_end]
      if {![regexp -line {^Startpoint: (\S+)} $text -> start] || $start ne $from_name} {
        error "no timed path from $from_name/CLK to $to_name/D"
      }
      if {![regexp {Endpoint: \S+\s*\n\s*\([^)]*clocked by (\S+)\)} $text -> clock]} {
        error "no capture clock on the path to $to_name/D"
      }
      if {![regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
        error "no slack on the path to $to_name/D"
      }
      if {![regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty} $text -> increment]} {
        error "no clock uncertainty on the path to $to_name/D"
      }
      set uncertainty [expr {-$increment}]
      set load ""
      foreach line [split $text \n] {
        if {[string first " $from_name/QN (" $line] >= 0
            && [regexp {^\s*([0-9.]+)\s+-?[0-9.]+\s+-?[0-9.]+\s+[\^v] } $line -> cap]} {
          set load [format %.3f $cap]
        }
      }
      set period [get_property [get_clocks $clock] period]
      lappend rows [list $sync $bit $stage $from_name [get_property $from_cell ref_name] \
        $to_name [get_property $to_cell ref_name] $clock [format %.1f $period] [format %.1f $slack] \
        [format %.1f $uncertainty] [format %.1f [expr {$slack + $uncertainty}]] $load]
      incr pairs
    }
  }
}

# Report
set out [open $out_file.new w]
puts $out "synchronizer,bit,interval,from_instance,from_cell,to_instance,to_cell,clock,period_ps,slack_ps,uncertainty_ps,settling_ps,load_ff"
foreach row $rows {
  puts $out [join $row ,]
}
close $out
file rename -force $out_file.new $out_file
puts "[dict size $stages] synchronizers, $pairs intervals at $corner in $out_file"
