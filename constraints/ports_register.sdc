# Register port on reg_clk

if {$sdc_mode eq "func"} {
    set register_budget 2000
} else {
    set register_budget $shift_budget
}
set register_edge [at_mean_arrival reg_clk]

# Requests
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$register_edge -max $register_budget $register_inputs
set_input_delay {*}$register_edge -min 0 $register_inputs

# Acknowledge and read data
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register_edge -max $register_budget $register_outputs
set_output_delay {*}$register_edge -min 0 $register_outputs
