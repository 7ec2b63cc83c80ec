# Functional ECO, step 3: the patched and routed block's files
#
# Reads the spliced layout, counts the router's violations on it, and writes
# the final database, netlist, constraints and parasitics with a timing
# summary, as the main flow's last stage does.

source [file join [file dirname [info script]] .. setup.tcl]
source [file join [file dirname [info script]] .. timing.tcl]

set eco_dir [env_or ECO_DIR $repo_dir/build/eco]
set report_dir $eco_dir/reports
file mkdir $report_dir

read_liberty_files {slow fast}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def $eco_dir/2_route.def
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -check_only -output_drc $report_dir/eco_drc_final.rpt
set drc_count [violation_count $report_dir/eco_drc_final.rpt]

set missing [unbuffered_ports]
if {[llength $missing] > 0} {
  error "[llength $missing] ports meet logic with no buffer: [lrange $missing 0 9]"
}

set physical_cells [concat $tap_master $filler_cells]
write_db $eco_dir/final.odb
write_verilog -remove_cells $physical_cells $eco_dir/final.v

set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics
write_spef $eco_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $eco_dir/final.spef
}
read_constraints_after_tree
write_sdc -no_timestamp $eco_dir/final.sdc
set summary [timing_summary "patched block, own extraction"]
append summary \n "router violations $drc_count"
set report [open $report_dir/eco_timing.rpt w]
puts $report $summary
close $report
report_check_types -max_slew -max_capacitance -violators >> $report_dir/eco_timing.rpt
if {$drc_count != 0} {
  error "the patched block has $drc_count router violations"
}
write_def $eco_dir/final.def
