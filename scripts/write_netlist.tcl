# Verilog netlist of a placed or routed layout, for simulation

source [file join [file dirname [info script]] read_layout.tcl]

write_verilog [required_env CHECK_OUT]
