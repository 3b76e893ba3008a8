# ==============================================================================
# resets.sdc : raw reset inputs rst_n and cfg_rst_n
# ==============================================================================

set reset_inputs [get_ports {rst_n cfg_rst_n}]

# The resets assert asynchronously and are released through synchronizers
# (through the test bypass in shift), so they carry no port budget. Their
# spread to every clear pin is bounded to one clk period instead.
set_max_delay $czf_bound -ignore_clock_latency -from $reset_inputs

# Release passes the synchronizers in functional mode, and comes with the
# clocks stopped in test mode, so the raw resets get no removal check.
set_false_path -hold -from $reset_inputs
