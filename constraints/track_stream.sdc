# ==============================================================================
# track_stream.sdc : track input stream from the 2D finder
# ==============================================================================

# budgets against clk
set track_input_max $czf_stream_delay
set track_output_max $czf_stream_delay
if {$czf_mode eq "shift"} {
    set track_input_max 10.0
    set track_output_max 10.0
}

set track_inputs [get_ports {trk_valid trk_last trk_data[*]}]
set track_outputs [get_ports trk_ready]

set_input_delay  {*}$clk_edge -max [expr {$track_input_max + $port_setup_margin}] $track_inputs
set_input_delay  {*}$clk_edge -min [expr {0.1 - $port_hold_margin}] $track_inputs
set_output_delay {*}$clk_edge -max [expr {$track_output_max + $port_setup_margin}] $track_outputs
set_output_delay {*}$clk_edge -min [expr {0.0 - $port_hold_margin}] $track_outputs
