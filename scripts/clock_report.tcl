# Clock arrivals at every register and macro clock pin, with the tree above them

source [file join [file dirname [info script]] read_layout.tcl]

set tree_file [required_env CHECK_OUT]
set domains {core_clk chan_clk reg_clk}

proc has_clock {pin clock} {
  foreach arriving [get_property $pin clocks] {
    if {[get_name $arriving] eq $clock} {
      return 1
    }
  }
  return 0
}

# Sinks
#
# all_registers gives one clock pin per instance, so the register file
# macros, which have a write and a read clock, are added pin by pin.
set sinks [dict create]
foreach clock $domains {
  dict set sinks $clock {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "fakeregfile_128x64"} {
      dict lappend sinks $clock [list flop $pin]
    }
  }
}
foreach macro [get_cells -filter "ref_name == fakeregfile_128x64" *] {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    foreach clock $domains {
      if {[has_clock $pin $clock]} {
        dict lappend sinks $clock [list macro $pin]
      }
    }
  }
}

# Tree
#
# Each sink is traced back net by net to the clock port. A node is the
# output pin that drives a clock net, and its parent is the node ahead of
# that cell's input on this clock (A1 of the clock mux, CLK of a clock gate).
set nodes [dict create]
set net_nodes [dict create]
set node_lines {}

proc net_root {pin clock} {
  set net [get_nets -of_objects $pin]
  if {[llength $net] == 0} {
    error "[get_full_name $pin] has no net"
  }
  set net_name [get_full_name $net]
  if {[dict exists $::net_nodes $net_name]} {
    return [dict get $::net_nodes $net_name]
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  set ports [get_ports -quiet -of_objects $net]
  if {[llength $drivers] == 1} {
    set id [node_of [lindex $drivers 0] $clock 0]
  } elseif {[llength $drivers] == 0 && [llength $ports] == 1} {
    set id [node_of [lindex $ports 0] $clock 1]
  } else {
    error "net $net_name has [llength $drivers] drivers"
  }
  dict set ::net_nodes $net_name $id
  return $id
}

proc arrival_pair {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  set late_fall [get_property $pin arrival_max_fall]
  set early_fall [get_property $pin arrival_min_fall]
  return [list $late $early $late_fall $early_fall]
}

proc node_of {pin clock is_port} {
  set name [get_full_name $pin]
  if {[dict exists $::nodes $name]} {
    return [dict get $::nodes $name]
  }
  set parent -
  if {$is_port} {
    set arrivals {0 0 0 0}
  } else {
    set arrivals [arrival_pair $pin]
    set inputs {}
    foreach input [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
      if {[has_clock $input $clock]} {
        lappend inputs $input
      }
    }
    if {[llength $inputs] != 1} {
      error "cell of $name has [llength $inputs] inputs on $clock"
    }
    set parent [net_root [lindex $inputs 0] $clock]
  }
  set id [dict size $::nodes]
  dict set ::nodes $name $id
  set ref [expr {$is_port ? "port" : [get_property [get_cells -of_objects $pin] ref_name]}]
  lappend ::node_lines [join [list node $id $parent {*}$arrivals $ref $name] \t]
  return $id
}

set sink_lines {}
foreach clock $domains {
  foreach sink [dict get $sinks $clock] {
    lassign $sink kind pin
    set parent [net_root $pin $clock]
    set arrivals [arrival_pair $pin]
    lappend sink_lines [join [list sink $clock $parent {*}[lrange $arrivals 0 1] $kind [get_full_name $pin]] \t]
  }
}

set out [open $tree_file w]
puts $out "# parasitics: $parasitics"
puts $out "# corner: $check_corner"
puts $out [join $node_lines \n]
puts $out [join $sink_lines \n]
close $out
puts "clock tree: [llength $node_lines] nodes, [llength $sink_lines] sinks, in $tree_file"
