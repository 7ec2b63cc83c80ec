# Functional mode of wdd
set mode func
source [file join [file dirname [info script]] wdd_clocks.sdc]

# Mode constants
# Constants go only on scan_en and the clock-mux select pins. test_mode stays
# free, because a constant on an ASAP7 clock gate's enable would stop the
# timer's clock at that gate.
set_case_analysis 0 [get_ports scan_en]
# Every mux passes its functional clock.
set_case_analysis 0 $clock_select_pins

source [file join [file dirname [info script]] wdd_interfaces.sdc]
