# Payload, candidate and result ports on clk

# res_ready takes the larger of the two input budgets
if {$sdc_mode eq "func"} {
    set payload_budget 400
    set handshake_budget 440
    set core_output_budget 350
} else {
    set payload_budget $shift_budget
    set handshake_budget $shift_budget
    set core_output_budget $shift_budget
}
set core_edge [at_mean_arrival clk]

# Payload stream
set payload_inputs [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tuser*}]
set_input_delay {*}$core_edge -max $payload_budget $payload_inputs
set_input_delay {*}$core_edge -min 0 $payload_inputs

# Candidates and result ready
set handshake_inputs [get_ports {cand_valid cand_data* res_ready}]
set_input_delay {*}$core_edge -max $handshake_budget $handshake_inputs
set_input_delay {*}$core_edge -min 0 $handshake_inputs

# Core outputs
set core_outputs [get_ports {s_axis_tready cand_ready res_valid res_data*}]
set_output_delay {*}$core_edge -max $core_output_budget $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs
