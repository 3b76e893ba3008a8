# ==============================================================================
# result_stream.sdc : result output stream to the decision block
# ==============================================================================

# budgets against clk
set result_input_max $czf_stream_delay
set result_output_max $czf_stream_delay
if {$czf_mode eq "shift"} {
    set result_input_max 10.0
    set result_output_max 10.0
}

set result_inputs [get_ports res_ready]
set result_outputs [get_ports {res_valid res_data[*]}]

set_input_delay  {*}$clk_edge -max [expr {$result_input_max + $port_setup_margin}] $result_inputs
set_input_delay  {*}$clk_edge -min [expr {0.1 - $port_hold_margin}] $result_inputs
set_output_delay {*}$clk_edge -max [expr {$result_output_max + $port_setup_margin}] $result_outputs
set_output_delay {*}$clk_edge -min [expr {0.0 - $port_hold_margin}] $result_outputs
