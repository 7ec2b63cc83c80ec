# Clock arrival at every sink of the leaves that a metal-only ECO joined,
# at one corner, for the comparison of the base with the patched layout

source [file join [file dirname [info script]] .. .. scripts read_layout.tcl]

set leaves_file [required_env MECO_LEAVES]
set out_file [required_env CHECK_OUT]
set out [open $out_file w]
puts $out "leaf\tpin\tclock\tearly_ps\tlate_ps"
proc arrival_text {pin_name} {
  sta::redirect_string_begin
  report_arrival -digits 3 [get_pins $pin_name]
  return [sta::redirect_string_end]
}

set count 0
foreach line [split [string trim [read [set stream [open $leaves_file]]]] \n] {
  set leaf [lindex $line 0]
  set net [get_nets $leaf]
  if {$net eq ""} {
    error "no net $leaf in $check_def"
  }
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
      error "[get_full_name $pin] on $leaf has no clock"
    }
    foreach clock $clocks {
      set name [get_name $clock]
      if {$name eq "scan_clk"} {
        continue
      }
      set text [arrival_text [get_full_name $pin]]
      if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising $name edge reaches [get_full_name $pin]: $text"
      }
      puts $out [join [list $leaf [get_full_name $pin] $name $early $late] \t]
      incr count
    }
  }
}
close $stream
close $out
if {$count == 0} {
  error "no clock sinks found on the leaves in $leaves_file"
}
puts "$count sink arrivals written to $out_file"
