# Clocks of wdd, read by every mode (ps)

# Port clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name chan_clk -period 1250 [get_ports chan_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# reg_clk is divided from core_clk's source with its rising edges on core_clk's.
# It is a port clock of its own with the same zero phase, so paths between the
# two are timed both ways without a generated clock.
create_clock -name reg_clk -period 2000 [get_ports reg_clk]

# Uncertainty
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 35 [get_clocks chan_clk]
set_clock_uncertainty -setup 60 [get_clocks reg_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# Clock-mux select pins
# The netlist is flat, so each pin is found by its full instance name, with ?
# standing for whichever hierarchy separator synthesis wrote.
set clock_select_pins {}
foreach controller {u_core_occ u_chan_occ u_reg_occ} {
    lappend clock_select_pins {*}[get_pins $controller?u_clock_mux?u_select_inv/A]
    lappend clock_select_pins {*}[get_pins $controller?u_clock_mux?u_mux/B2]
}
if {[llength $clock_select_pins] != 6} {
    error "expected 6 clock-mux select pins, found [llength $clock_select_pins]"
}
