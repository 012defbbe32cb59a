# Scan ports on clk

set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

# Shift
if {$sdc_mode eq "shift"} {
    set_input_delay {*}$core_edge -max $shift_budget $scan_inputs
    set_input_delay {*}$core_edge -min 0 $scan_inputs
    set_output_delay {*}$core_edge -max $shift_budget $scan_outputs
    set_output_delay {*}$core_edge -min 0 $scan_outputs
}

# In func the chains are idle. Their ports keep nominal delays so that they
# count as constrained, and their paths are false once the layout has put in
# scan flops.
if {$sdc_mode eq "func"} {
    set_input_delay {*}$core_edge -max $payload_budget $scan_inputs
    set_input_delay {*}$core_edge -min 0 $scan_inputs
    set_output_delay {*}$core_edge -max $core_output_budget $scan_outputs
    set_output_delay {*}$core_edge -min 0 $scan_outputs
    if {[llength [get_cells -hierarchical -quiet -filter {ref_name =~ SDF*} *]]} {
        # Scan data enters only in shift, which the layout's equivalence check
        # with scan_en held low proves. A chain may start on a reg_clk flop, so
        # these paths are bounded like a crossing rather than cut.
        set_max_delay -ignore_clock_latency $core_period -from $scan_inputs
        # no hold on unused scan data
        set_false_path -hold -from $scan_inputs
        # scan outputs are observed only in shift
        set_false_path -to $scan_outputs
    }
}
