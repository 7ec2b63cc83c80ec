# Boundary timing of the flat block, as the Liberty model states it

source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]

proc required_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

set mode [required_env MODEL_MODE]
set corner [required_env MODEL_CORNER]
set netlist_file [required_env MODEL_NETLIST]
set spef_file [required_env MODEL_SPEF]
set sdc_file [required_env MODEL_SDC]
set out_file [required_env MODEL_OUT]
foreach file [list $netlist_file $spef_file $sdc_file] {
  if {![file exists $file]} {
    error "$file is missing"
  }
}

# One corner, as the model was written
define_corners $corner
foreach lib [corner_liberty [dict get $corner_process $corner]] {
  read_liberty -corner $corner $lib
}
read_verilog $netlist_file
link_design $top_module
read_spef -corner $corner $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set clock_names [lmap clock [all_clocks] {get_name $clock}]
set data_inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni $clock_names} {
    lappend data_inputs $port
  }
}
set data_outputs [all_outputs]

set out [open $out_file.new w]
puts $out "# mode $mode corner $corner"
proc record {kind port related edge value {bound clock}} {
  puts $::out [format "%s\t%s\t%s\t%s\t%.3f\t%s" $kind $port $related $edge $value $bound]
}

proc ps {time} {
  return [sta::time_sta_ui $time]
}

# Clock arrival at a register's clock pin, early or late
#
# Paths under set_max_delay -ignore_clock_latency report no clock latency,
# so it is read off the register to state them as the model does.
array set pin_latency {}
proc register_latency {register_pin clock which} {
  set inst [get_cells -of_objects $register_pin]
  set key "[get_full_name $inst] $clock $which"
  if {[info exists ::pin_latency($key)]} {
    return $::pin_latency($key)
  }
  set latency ""
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {![sta::is_clock $pin]} continue
    with_output_to_variable text {report_arrival -digits 6 $pin}
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
      set latency [expr {$which eq "early" ? $early : $late}]
      break
    }
  }
  if {$latency eq ""} {
    error "no arrival of $clock at the clock pin of [get_full_name $inst]"
  }
  set ::pin_latency($key) $latency
  return $latency
}

# Worst check from one input edge against one clock
#
# The setup value is arrival minus capture latency plus the setup time, the
# hold value capture latency minus arrival plus the hold time, the worst over
# the endpoints of that clock. Uncertainty stays out, as in the model.
proc input_check {port clock edge min_max} {
  set worst ""
  set bound clock
  set ends [find_timing_paths -${edge}_from $port -to [get_clocks $clock] -path_delay $min_max \
              -group_path_count 40 -endpoint_path_count 1]
  foreach end $ends {
    if {![$end is_check] && ![$end is_path_delay]} continue
    if {[$end target_clk] eq "NULL" || [get_name [$end target_clk]] ne $clock} continue
    set arrival [ps [$end data_arrival_time]]
    set latency [ps [$end target_clk_delay]]
    if {[$end is_path_delay]} {
      set bound max_delay
      set latency [register_latency [$end pin] $clock [expr {$min_max eq "max" ? "early" : "late"}]]
    }
    set margin [ps [$end margin]]
    if {$min_max eq "max"} {
      set value [expr {$arrival - $latency + $margin}]
    } else {
      set value [expr {$latency - $arrival + $margin}]
    }
    if {$worst eq "" || $value > $worst} {
      set worst $value
    }
  }
  if {$worst ne ""} {
    record [expr {$min_max eq "max" ? "setup" : "hold"}] [get_name $port] $clock $edge $worst $bound
  }
}

# Latest or earliest arrival at an output edge from one clock's registers
#
# Input ports may still hold a delay on this clock from the mode file, so
# paths that start at a port are passed over.
proc output_delay {port clock edge min_max} {
  set ends [find_timing_paths -from [get_clocks $clock] -${edge}_to $port -path_delay $min_max \
              -group_path_count 1 -endpoint_path_count 4]
  foreach end $ends {
    set start [$end startpoint]
    if {[sta::Pin_is_top_level_port $start]} continue
    set arrival [ps [$end data_arrival_time]]
    set bound clock
    if {[$end is_path_delay]} {
      set bound max_delay
      set arrival [expr {$arrival + [register_latency $start $clock [expr {$min_max eq "max" ? "late" : "early"}]]}]
    }
    record [expr {$min_max eq "max" ? "output_max" : "output_min"}] [get_name $port] $clock $edge $arrival $bound
    return
  }
}

# Insertion delay
#
# The rise block of report_clock_latency gives the rising arc, the fall
# block the falling one, min and max over the clock's registers.
foreach clock $clock_names {
  with_output_to_variable text {report_clock_latency -clock $clock -digits 3}
  set edge ""
  foreach line [split $text \n] {
    if {[regexp {^rise -> rise} $line]} { set edge rise }
    if {[regexp {^fall -> fall} $line]} { set edge fall }
    if {$edge ne "" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> early late]} {
      record insertion_min $clock $clock $edge $early
      record insertion_max $clock $clock $edge $late
      set edge ""
    }
  }
}

# Each clock in turn launches and captures at every port with zero delay,
# outputs first with no input delays, so that no input path reaches them.
foreach clock $clock_names {
  set_output_delay 0 -clock $clock $data_outputs
  foreach port $data_outputs {
    foreach edge {rise fall} {
      foreach min_max {max min} {
        output_delay $port $clock $edge $min_max
      }
    }
  }

  set_input_delay 0 -clock $clock $data_inputs
  foreach port $data_inputs {
    foreach edge {rise fall} {
      foreach min_max {max min} {
        input_check $port $clock $edge $min_max
      }
    }
  }
}

# Paths through the block from an input to an output
#
# Each input in an output's fan-in is searched on its own, since the model
# has an arc for every such pair and an output may have several (a reset pin
# and test_mode at the reset gates of the handshake outputs).
proc through_arcs {pairs bound_of} {
  set missed {}
  foreach pair $pairs {
    lassign $pair input port edge min_max
    set ends [find_timing_paths -from $input -${edge}_to $port -path_delay $min_max \
                -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      lappend missed $pair
      continue
    }
    set end [lindex $ends 0]
    set bound [expr {$bound_of ne "" ? $bound_of : [$end is_path_delay] ? "max_delay" : "clock"}]
    record [expr {$min_max eq "max" ? "through_max" : "through_min"}] [get_name $port] [get_name $input] $edge \
      [ps [$end data_arrival_time]] $bound
  }
  return $missed
}

set clock [lindex $clock_names 0]
set_input_delay 0 -clock $clock $data_inputs
set_output_delay 0 -clock $clock $data_outputs
set input_names [lmap port $data_inputs {get_name $port}]
set pairs {}
foreach port $data_outputs {
  foreach start [get_fanin -to $port -flat -startpoints_only -trace_arcs all] {
    set name [get_full_name $start]
    if {$name ni $input_names} continue
    foreach edge {rise fall} {
      foreach min_max {max min} {
        lappend pairs [list [get_ports $name] $port $edge $min_max]
      }
    }
  }
}
set missed [through_arcs $pairs ""]

# A pair that the mode's exceptions drop from input to output is searched
# again with those exceptions taken off and recorded as a false path. Only
# exceptions that name both an input and an output go; bounds from an input
# alone, such as test_mode's, stay. A pair that is still not found is not
# recorded, so a model arc for it is judged as having no flat path.
unset_path_exceptions -from $data_inputs -to $data_outputs
through_arcs $missed false_path

puts $out "# end"
close $out
file rename -force $out_file.new $out_file
