# Self-contained block SDC of one mode at one corner, for the hand-off

source [file join [file dirname [info script]] setup.tcl]

set mode [env_or SDC_MODE func]
if {$mode ni {func shift capture}} {
  error "SDC_MODE must be func, shift or capture, not $mode"
}
set corner [env_or SDC_CORNER slow]
if {![dict exists $corner_process $corner]} {
  error "SDC_CORNER must be one of [dict keys $corner_process], not $corner"
}
set spef_dir [env_or SDC_SPEF_DIR $repo_dir/build/views]
set pins_file [env_or SDC_PINS $repo_dir/build/handoff-work/sdc/${top_module}_${mode}_$corner.pins]
set constraints_dir $repo_dir/constraints
set mode_sdc $constraints_dir/${top_module}_$mode.sdc

# Reference pins
#
# SDC_STEP=pins runs in sign-off's timer on the handed netlist and the
# corner's parasitics, loaded as the SDC check loads them, and keeps the
# pin that at_mean_arrival gives each port budget. The layout tool's own
# at_mean_arrival ranks the registers on its own delays and picked other
# pins, fs apart in arrival, which moved port slacks by up to 0.8 ps.
if {[env_or SDC_STEP write] eq "pins"} {
  set netlist_file [env_or SDC_NETLIST $repo_dir/build/handoff/${top_module}.v]
  foreach lib [corner_liberty [dict get $corner_process $corner]] {
    read_liberty $lib
  }
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $macro_lef
  read_verilog $netlist_file
  link_design $top_module
  read_spef $spef_dir/${top_module}_$corner.spef
  set ::clock_tree_built 1

  set picks {}
  foreach command {set_input_delay set_output_delay} {
    rename ::$command ::picked_$command
    proc ::$command {args} [format {
      set clock [lindex $args [lsearch -exact $args -clock]+1]
      if {[string match _*_p_* $clock]} {
        set clock [sta::get_name $clock]
      }
      set at [lsearch -exact $args -reference_pin]
      set pin [expr {$at < 0 ? "" : [sta::get_full_name [lindex $args $at+1]]}]
      lappend ::picks [list %1$s $clock $pin]
      uplevel 1 [list ::picked_%1$s {*}$args]
    } $command]
  }
  source $mode_sdc

  file mkdir [file dirname $pins_file]
  set channel [open $pins_file.new w]
  foreach pick $picks {
    puts $channel $pick
  }
  close $channel
  file rename -force $pins_file.new $pins_file
  foreach clock [lsort -unique [lmap pick $picks {lindex $pick 1}]] {
    set pins [lsort -unique [lmap pick $picks {
      if {[lindex $pick 1] ne $clock} continue
      lindex $pick 2
    }]]
    puts "reference pin of $clock at $corner: $pins"
  }
  exit
}

set sdc_out [env_or SDC_OUT $repo_dir/build/handoff/${top_module}_${mode}_$corner.sdc]
set work_dir [env_or SDC_WORK $repo_dir/build/handoff-work]
file mkdir $work_dir [file dirname $sdc_out]

set channel [open $pins_file]
set picks [split [string trim [read $channel]] \n]
close $channel

# Layout and parasitics
#
# Only this corner is loaded, as in a sign-off session.
open_stage final [list $corner]
read_spef -corner $corner $spef_dir/${top_module}_$corner.spef

# Recorded commands
#
# write_sdc merges exceptions that share a value and loses the comment
# lines above them, and it keeps only one of the two derates on the macro.
# These commands are therefore recorded as the mode file calls them and
# written out one line a call, with the reason from the constraints.
set own_commands {
  set_case_analysis set_timing_derate set_max_delay set_min_delay
  set_false_path set_multicycle_path set_clock_groups set_disable_timing
}
set checked_commands {set_input_delay set_output_delay}
set recorded {}

proc call_site {} {
  for {set level [expr {[info frame] - 2}]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict exists $frame file]} {
      return [list [dict get $frame file] [dict get $frame line]]
    }
  }
  return {}
}

foreach command $own_commands {
  rename ::$command ::recorded_$command
  proc ::$command {args} [format {
    lappend ::recorded [list %1$s [call_site] $args]
    uplevel 1 [list ::recorded_%1$s {*}$args]
  } $command]
}

# Port budgets take their reference pin from the pins step, call by call.
# get_pins takes a pattern, so the brackets of bus bits are escaped.
proc pin_by_name {name} {
  set pins [get_pins -quiet [string map {[ \\[ ] \\] * \\* ? \\?} $name]]
  if {[llength $pins] != 1 || [get_full_name [lindex $pins 0]] ne $name} {
    error "reference pin $name not found"
  }
  return [lindex $pins 0]
}

set pick_index 0
foreach command $checked_commands {
  rename ::$command ::recorded_$command
  proc ::$command {args} [format {
    set clock [lindex $args [lsearch -exact $args -clock]+1]
    lassign [lindex $::picks $::pick_index] picked_command picked_clock pin
    if {$picked_command ne "%1$s" || $picked_clock ne $clock || "-reference_pin" in $args} {
      error "%1$s -clock $clock does not match call [expr {$::pick_index + 1}] of the pins step: [lindex $::picks $::pick_index]"
    }
    incr ::pick_index
    if {$pin ne ""} {
      set args [linsert $args 0 -reference_pin [pin_by_name $pin]]
    }
    lappend ::recorded [list %1$s [call_site] $args]
    uplevel 1 [list ::recorded_%1$s {*}$args]
  } $command]
}

# The mode file is read as before the tree, so that at_mean_arrival gives
# the clock alone and each budget gets sign-off's pin from the list
set ::clock_tree_built 0
source $mode_sdc
if {$pick_index != [llength $picks]} {
  error "the mode file set $pick_index port budgets, the pins step [llength $picks]"
}
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# Object names
proc object_kind {object} {
  if {[regexp {^_[0-9a-f]+_p_([A-Za-z]+)$} $object -> kind]} {
    return $kind
  }
  return ""
}

proc name_list {names} {
  set text ""
  set width 0
  foreach name $names {
    if {$width > 0 && $width + [string length $name] > 90} {
      append text "\\\n    "
      set width 0
    } elseif {$width > 0} {
      append text " "
      incr width
    }
    append text $name
    incr width [string length $name]
  }
  return "{$text}"
}

proc sdc_word {word} {
  if {[llength $word] == 0} {
    return [list $word]
  }
  set groups {}
  foreach object $word {
    switch -- [object_kind $object] {
      Port { dict lappend groups get_ports [get_full_name $object] }
      Pin { dict lappend groups get_pins [get_full_name $object] }
      Clock { dict lappend groups get_clocks [get_name $object] }
      Instance { dict lappend groups get_cells [get_full_name $object] }
      Net { dict lappend groups get_nets [get_full_name $object] }
      LibertyCell { dict lappend groups get_lib_cells */[get_name $object] }
      default { return [list $word] }
    }
  }
  set parts {}
  dict for {getter names} $groups {
    lappend parts "\[$getter [name_list $names]\]"
  }
  if {[llength $parts] == 1} {
    return [lindex $parts 0]
  }
  return "\[concat [join $parts { }]\]"
}

# Written reasons
#
# The reason of a line is the comment block right above it. A line without
# one takes the nearest block above it in the same paragraph, passing over
# the lines before it and the one-line comments that belong to them.
proc file_lines {file} {
  if {![info exists ::file_text($file)]} {
    set channel [open $file]
    set ::file_text($file) [split [read $channel] \n]
    close $channel
  }
  return $::file_text($file)
}

proc is_comment {text} {
  return [string match #* [string trim $text]]
}

proc reason {file line} {
  set lines [file_lines $file]
  set index [expr {$line - 2}]
  set passed 0
  set fallback {}
  while {$index >= 0} {
    set text [string trim [lindex $lines $index]]
    if {$text eq ""} {
      break
    }
    if {![is_comment $text]} {
      set passed 1
      incr index -1
      continue
    }
    set last $index
    while {$index >= 0 && [is_comment [lindex $lines $index]]} {
      incr index -1
    }
    set block [lmap text [lrange $lines $index+1 $last] {string trim $text}]
    if {!$passed || [llength $block] > 1} {
      return $block
    }
    if {$fallback eq ""} {
      set fallback $block
    }
  }
  return $fallback
}

# Written body
#
# write_sdc gives the clocks, the port budgets with their reference pins,
# the driving cells and the loads. Its lines of the recorded commands are
# dropped.
set written_file $work_dir/${top_module}_${mode}_${corner}_written.sdc
write_sdc -no_timestamp -digits 4 $written_file

set channel [open $written_file]
set written [read $channel]
close $channel
set body {}
set statement ""
foreach text [split $written \n] {
  append statement $text
  if {[string index $statement end] eq "\\"} {
    append statement \n
    continue
  }
  if {[regexp {^#\s*(generated-by|libraries):} $statement]} {
    set statement ""
    continue
  }
  # The driving cell is written with this corner's library name, which the
  # other corner's session does not have. The cell name alone finds it.
  if {[string match "set_driving_cell *" $statement]} {
    regsub { -library \S+} $statement {} statement
  }
  if {[lindex [split [string trim $statement]] 0] ni $::own_commands} {
    lappend body $statement
  }
  set statement ""
}

# Reference pins as written
#
# Every port budget that the mode file set against a reference pin must be
# in the written body with the same clock, value and pin.
set expected {}
foreach call $recorded {
  lassign $call command site arguments
  if {$command ni $checked_commands || [lsearch -exact $arguments -reference_pin] < 0} {
    continue
  }
  set clock [lindex $arguments [lsearch -exact $arguments -clock]+1]
  set pin [get_full_name [lindex $arguments [lsearch -exact $arguments -reference_pin]+1]]
  set sides {min max}
  if {"-min" in $arguments} {
    set sides min
  } elseif {"-max" in $arguments} {
    set sides max
  }
  set delay ""
  foreach word [lrange $arguments 0 end-1] {
    if {[string is double -strict $word]} {
      set delay $word
    }
  }
  foreach port [lindex $arguments end] {
    foreach side $sides {
      dict set expected [list $command [get_full_name $port] $side] [list $clock [expr {double($delay)}] $pin]
    }
  }
}
set found {}
foreach statement $body {
  if {[regexp {^(set_(?:input|output)_delay) (\S+) -clock \[get_clocks \{([^\}]+)\}\] -(min|max)( -add_delay)? -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$} \
         $statement -> command delay clock side add pin port]} {
    dict set found [list $command $port $side] [list $clock [expr {double($delay)}] $pin]
  }
}
set missing 0
dict for {key value} $expected {
  if {![dict exists $found $key] || [dict get $found $key] ne $value} {
    puts "written wrongly or not at all: $key $value"
    incr missing
  }
}
if {$missing || [dict size $found] != [dict size $expected]} {
  error "write_sdc kept [dict size $found] port budgets with a reference pin, against [dict size $expected] set ($missing wrong)"
}
puts "reference pins: [dict size $found] port budgets kept"
set chosen {}
dict for {key value} $found {
  lassign $value clock delay pin
  dict set chosen $clock $pin
}
dict for {clock pin} $chosen {
  puts "reference pin of $clock at $corner: $pin"
}

# Recorded lines with their reasons
set lines {}
set sources {}
foreach call $recorded {
  lassign $call command site arguments
  if {$command ni $own_commands} {
    continue
  }
  if {[llength $site] != 2} {
    error "$command $arguments was not called from a file"
  }
  lassign $site file line
  set block [reason $file $line]
  if {[llength $block] == 0 && $command ni {set_timing_derate}} {
    error "[file tail $file]:$line: $command has no written reason"
  }
  lappend lines "" {*}$block "# [file tail $file] line $line"
  lappend lines [join [concat $command [lmap word $arguments {sdc_word $word}]] " "]
  dict set sources [file tail $file] 1
}

# Output
set process [dict get $corner_process $corner]
set channel [open $sdc_out w]
puts $channel "# $top_module, $mode mode, $corner corner ($process cells), for reading on its own"
puts $channel "#"
puts $channel "# Written from [join [dict keys $sources] {, }] on the routed layout, with"
puts $channel "# the $corner corner's parasitics. Times are in ps and capacitances in fF."
puts $channel "#"
puts $channel "# Each port budget counts from its clock's arrival at the -reference_pin,"
puts $channel "# the register clock pin nearest that clock's mean arrival at this corner"
puts $channel "# in sign-off's timer. The mean moves with the corner, so the files of one"
puts $channel "# mode differ between corners in these pins and in nothing else. Time this"
puts $channel "# file with the $corner corner alone loaded."
puts $channel [join $body \n]
puts $channel "###############################################################################"
puts $channel "# Case analysis, derates and exceptions, with the reasons given in the"
puts $channel "# constraints"
puts $channel "###############################################################################"
puts $channel [join $lines \n]
close $channel
puts "wrote $sdc_out"
