# Functional ECO, step 2: routing of the changed nets in the scratch layout
#
# The scratch layout holds every other net as special wiring (hold_wires.py),
# so that the router can only add wires and never move the start's.

source [file join [file dirname [info script]] .. setup.tcl]

set eco_dir [env_or ECO_DIR $repo_dir/build/eco]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def $eco_dir/scratch.def
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

global_route -guide_file $eco_dir/scratch.guide -verbose \
  -congestion_report_file $eco_dir/scratch_congestion.rpt
# A further call goes on from the wires that the last one left
set count -1
for {set call 1} {$call <= 2 && $count != 0} {incr call} {
  detailed_route -output_drc $eco_dir/route_drc.rpt -verbose 1 -no_timing
  set fh [open $eco_dir/route_drc.rpt]
  set count [regexp -all {violation type:} [read $fh]]
  close $fh
  puts "router call $call leaves $count violations"
}
write_def $eco_dir/scratch_routed.def
