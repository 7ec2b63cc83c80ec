# Power of the placed or final layout over each activity window

source [file join [file dirname [info script]] read_layout.tcl]

set scope [required_env CHECK_SCOPE]
set out_dir [required_env CHECK_OUT]
set note [open $out_dir/parasitics.txt w]
puts $note $parasitics
close $note

# Each window's dump covers every net of the netlist, so a later read
# replaces all the activity of an earlier one.
foreach window [required_env CHECK_WINDOWS] {
  set dump $out_dir/$window.vcd
  if {![file exists $dump]} {
    error "$dump is missing"
  }
  read_vcd -scope $scope $dump
  report_activity_annotation > $out_dir/${window}_annotation.rpt
  report_power -format json > $out_dir/${window}_power.json
  puts "$window: power reported from $dump"
}
