# Clock crossings and reset pins

# In func clk and reg_clk are asynchronous, and both reset pins are
# asynchronous to either clock. Every path between the clocks ends in a
# synchronizer or is qualified data held stable by one, and the reset pins
# reach only the reset synchronizers. All of these are bounded by one core
# period without clock latency, and hold is not checked on them.
if {$sdc_mode eq "func"} {
    # clk into the register-port domain
    set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks reg_clk]
    # register-port domain into clk
    set_max_delay -ignore_clock_latency $core_period -from [get_clocks reg_clk] -to [get_clocks clk]
    # no hold between asynchronous clocks, clk side
    set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
    # no hold between asynchronous clocks, reg_clk side
    set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

    set reset_inputs [get_ports {rst_n reg_rst_n}]
    # asynchronous reset pins into their synchronizers
    set_max_delay -ignore_clock_latency $core_period -from $reset_inputs
    # no hold from an asynchronous pin
    set_false_path -hold -from $reset_inputs
}

# In shift the tester drives both clock ports in phase, so the chains' domain
# changes (behind lockup latches) are ordinary timed paths. test_mode passes
# the reset pins straight to the logic, and the tester drives them on its
# clock like any other input.
if {$sdc_mode eq "shift"} {
    set_input_delay {*}$core_edge -max $shift_budget [get_ports rst_n]
    set_input_delay {*}$core_edge -min 0 [get_ports rst_n]
    set_input_delay {*}$register_edge -max $shift_budget [get_ports reg_rst_n]
    set_input_delay {*}$register_edge -min 0 [get_ports reg_rst_n]
}
