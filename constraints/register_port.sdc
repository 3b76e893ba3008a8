# ==============================================================================
# register_port.sdc : register port on cfg_clk and its crossing
# ==============================================================================

# budgets against cfg_clk, kept in shift as well
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]

set_input_delay  {*}$cfg_clk_edge -max 11.0 $cfg_inputs
set_input_delay  {*}$cfg_clk_edge -min 0.0  $cfg_inputs
set_output_delay {*}$cfg_clk_edge -max 11.0 $cfg_outputs
set_output_delay {*}$cfg_clk_edge -min 0.0  $cfg_outputs

# ------------------------------------------------------------------------------
# Crossing between cfg_clk and clk
# ------------------------------------------------------------------------------

set cfg_registers [all_registers -clock cfg_clk]
set clk_registers [all_registers -clock clk]

# Clock gates are endpoints as well, so that a held word that reached a
# gate's enable would keep the bound. The layer table's gates take a
# registered word select on clk, so no cfg_clk register reaches one.
set clk_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
set clk_endpoints [concat $clk_registers $clk_gates]

# The handshake enters two-stage synchronizers and the held words are read
# only once it has been synchronized, so these paths get a delay bound of one
# clk period instead of a phase that the unrelated clocks do not have.
set_max_delay $czf_bound -ignore_clock_latency -from $cfg_registers -to $clk_endpoints
set_max_delay $czf_bound -ignore_clock_latency -from $clk_registers -to $cfg_registers

# Hold between unrelated clocks is meaningless, and the bound above remains.
set_false_path -hold -from $cfg_registers -to $clk_endpoints
set_false_path -hold -from $clk_registers -to $cfg_registers
