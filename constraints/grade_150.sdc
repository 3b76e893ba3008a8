# ==============================================================================
# grade_150.sdc : 150 MHz speed grade, read ahead of caulk_zf.sdc
# ==============================================================================

set czf_clk_period 6.66

# The abutting blocks keep the 137 MHz share of the period (2.9 of 7.30 ns),
# 2.646 ns at 6.66 ns, rounded up.
set czf_stream_delay 2.65

# crossings and raw resets, one clk period
set czf_bound 6.66

# test_mode is static for a whole test, and scan_en changes only between
# shift and capture, both at 25 MHz. Each is driven with the 10 ns budget of
# the scan ports, so it has the rest of one 40 ns shift period to settle at
# every scan multiplexer, clock gate and reset bypass. The flow therefore
# bounds them at 30 ns, in place of the 137 MHz build's one clk period, and
# spends no repair on the scan enable's fanout.
set czf_test_bound 30.0

# Each clk port path carries 15% of the latest insertion as slack, which
# the chip cannot balance: 0.48 ns at the grade's budget of 3.20 ns. The
# track input kept 0.366 ns on the grade's first routed block (run r30),
# so the flow repairs the stream ports' setup against that much more
# delay. Sign-off's modes keep 2.65 ns.
set czf_port_setup 0.48
