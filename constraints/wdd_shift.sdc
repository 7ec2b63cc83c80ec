# Scan shift mode of wdd
set mode shift
source [file join [file dirname [info script]] wdd_clocks.sdc]

# Mode constants
# scan_en is high for the whole shift. test_mode stays free, because a
# constant on an ASAP7 clock gate's enable would stop the timer's clock there.
set_case_analysis 1 [get_ports scan_en]
# Every mux passes scan_clk to the scan flops. The functional clocks still
# reach the controllers' own flops, which sit ahead of the muxes.
set_case_analysis 1 $clock_select_pins

source [file join [file dirname [info script]] wdd_interfaces.sdc]
