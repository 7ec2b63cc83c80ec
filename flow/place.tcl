# Global placement

source [file join [file dirname [info script]] setup.tcl]

load_stage 1_3_scan

set block [ord::get_db_block]
set_dont_use $dont_use_cells

# Port buffers
#
# The pins are fixed by now, so placement puts each buffer beside its pin.
# Outputs get a BUFx4 for the 10 fF outside. Clock ports get the root
# buffers of their trees, and the scan ports are buffered once the chains
# are stitched.
buffer_ports -inputs -buffer_cell $port_input_buffer
buffer_ports -outputs -buffer_cell $port_output_buffer

set later {core_clk chan_clk reg_clk scan_clk}
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]] || [string match scan_out* [$bterm getName]]} {
    lappend later [$bterm getName]
  }
}

# buffer_ports leaves inputs that the constraints hold constant, and ports
# whose loads are dont-touch cells, such as the reset synchronizers
foreach name [unbuffered_ports $later] {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT"} {
    set cell $port_input_buffer
  } else {
    set cell $port_output_buffer
  }
  puts "port $name: buffered by hand"
  insert_buffer -net [$net getName] -buffer_cell $cell \
    -buffer_name port_buffer -net_name port_buffered
}

set missing [unbuffered_ports $later]
if {[llength $missing] > 0} {
  error "[llength $missing] ports still meet logic with no buffer: [lrange $missing 0 9]"
}
hold_port_nets $later

global_placement \
  -timing_driven \
  -density [env_or PLACE_DENSITY 0.62]

save_stage 2_1_gplace
