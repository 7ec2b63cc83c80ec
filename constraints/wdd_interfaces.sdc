# Ports, derates and crossings of wdd, read by every mode after its constants

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register file macro has a typical view only, so its delays get 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl

set ingress_inputs [get_ports -filter "direction == input" in*]
set ingress_outputs [get_ports -filter "direction == output" in*]
set egress_inputs [get_ports -filter "direction == input" pc*]
set egress_outputs [get_ports -filter "direction == output" pc*]
set register_inputs [get_ports -filter "direction == input" csr_*]
set register_outputs [get_ports -filter "direction == output" csr_*]

# Each interface's budget is a fixed share of its clock's period, the same
# share in every grade (ingress 45% in and 50% out, egress 40% and 44%,
# registers 50%).
if {$mode ne "shift"} {
    # Ingress AXI4 write ports
    set outside [at_mean_arrival core_clk]
    set_input_delay {*}$outside -max [expr {round(0.45 * $core_period)}] $ingress_inputs
    set_input_delay {*}$outside -min 0 $ingress_inputs
    set_output_delay {*}$outside -max [expr {round(0.50 * $core_period)}] $ingress_outputs
    set_output_delay {*}$outside -min 0 $ingress_outputs

    # Egress credit links
    set outside [at_mean_arrival chan_clk]
    set_input_delay {*}$outside -max [expr {round(0.40 * $chan_period)}] $egress_inputs
    set_input_delay {*}$outside -min 0 $egress_inputs
    set_output_delay {*}$outside -max [expr {round(0.44 * $chan_period)}] $egress_outputs
    set_output_delay {*}$outside -min 0 $egress_outputs

    # AXI4-Lite registers
    set outside [at_mean_arrival reg_clk]
    set_input_delay {*}$outside -max [expr {$reg_period / 2}] $register_inputs
    set_input_delay {*}$outside -min 0 $register_inputs
    set_output_delay {*}$outside -max [expr {$reg_period / 2}] $register_outputs
    set_output_delay {*}$outside -min 0 $register_outputs
} else {
    # In shift the scan flops take SI, so the tester holds the functional
    # inputs and ignores the outputs. They have no clock in this mode, and we
    # hold them to the tester's 4 ns budget without a hold check.
    set_max_delay 4000 -ignore_clock_latency -from [concat $ingress_inputs $egress_inputs $register_inputs]
    # no hold check: these ports carry no clocked data in shift
    set_false_path -hold -from [concat $ingress_inputs $egress_inputs $register_inputs]
    set_max_delay 4000 -ignore_clock_latency -to [concat $ingress_outputs $egress_outputs $register_outputs]
    # no hold check: these ports carry no clocked data in shift
    set_false_path -hold -to [concat $ingress_outputs $egress_outputs $register_outputs]
}

# Scan data
# The chains are stitched in layout. Before that scan_in drives nothing and
# scan_out is tied low, so they are constrained only once scan flops exist.
set scan_stitched [llength [get_pins -quiet */SI]]
if {$mode in {shift flow}} {
    set outside [at_mean_arrival scan_clk]
    set_input_delay {*}$outside -max 4000 [get_ports scan_in*]
    set_input_delay {*}$outside -min 0 [get_ports scan_in*]
    set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
    set_output_delay {*}$outside -min 0 [get_ports scan_out*]
} elseif {$scan_stitched} {
    # Outside shift the tester holds scan_in still and reads scan_out only in
    # the next shift, so neither port has a clock here. Both keep the shift
    # budget as a bound, and a hold check means nothing for them.
    set_max_delay 4000 -ignore_clock_latency -from [get_ports scan_in*]
    # no hold check: nothing launches this path on a clock edge
    set_false_path -hold -from [get_ports scan_in*]
    set_max_delay 4000 -ignore_clock_latency -to [get_ports scan_out*]
    # no hold check: nothing launches this path on a clock edge
    set_false_path -hold -to [get_ports scan_out*]
}

# test_mode
# The tester sets test_mode before it starts any clock and never moves it
# during a test. We bound it to one core period so that repair buffers its
# wide net, and it gets no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports test_mode]
# no hold check: nothing launches this path on a clock edge
set_false_path -hold -from [get_ports test_mode]

# Each chain leaves through an AND with test_mode, which holds scan_out at 0
# in functional mode. That gate is on the way to a port with the 4000 ps
# shift budget, so its bound from test_mode is the core period plus that
# budget.
if {$scan_stitched} {
    set_max_delay [expr {$core_period + 4000}] -ignore_clock_latency -from [get_ports test_mode] -to [get_ports scan_out*]
}

# test_mode also opens the reset gates of the handshake outputs. It is
# static, and the reset pins time the same gates, so that path needs no bound
# of its own.
set_false_path -from [get_ports test_mode] \
    -to [get_ports {in*_awready in*_wready in*_bvalid pc*_valid csr_awready csr_wready csr_bvalid csr_arready csr_rvalid}]

# Resets
# Each reset port is asynchronous. It sets or clears its domain's reset
# synchronizer at once and, with test_mode high, drives the synchronous resets
# behind it. It also gates its domain's handshake outputs, so that they fall
# at the assertion. We bound each to one period of its own domain, which
# leaves the path to those outputs the period less the output budget. Hold and removal
# mean nothing for an input that no clock launches.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay $chan_period -ignore_clock_latency -from [get_ports chan_rst_n]
set_max_delay $reg_period -ignore_clock_latency -from [get_ports reg_rst_n]
# no hold check: nothing launches this path on a clock edge
set_false_path -hold -from [get_ports {core_rst_n chan_rst_n reg_rst_n}]

# Crossings to and from chan_clk
# chan_clk comes from the HBM PHY and has no phase relation to the other
# clocks. Every crossing is a Gray pointer or a request/acknowledge pair into
# a two-flop synchronizer. We bound the data path to one core period (the
# shortest of the three in either grade) without clock latency, which keeps
# the bits of a pointer within a period of each other, and drop hold, which
# has no meaning between unrelated clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks chan_clk] -to [get_clocks {core_clk reg_clk}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks {core_clk reg_clk}] -to [get_clocks chan_clk]
# no hold check between unrelated clocks
set_false_path -hold -from [get_clocks chan_clk] -to [get_clocks {core_clk reg_clk}]
# no hold check between unrelated clocks
set_false_path -hold -from [get_clocks {core_clk reg_clk}] -to [get_clocks chan_clk]
