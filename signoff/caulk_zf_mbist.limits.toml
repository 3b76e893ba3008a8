# ==============================================================================
# caulk_zf_mbist.limits.toml : targets of revision 1.2 with memory self-test
# ==============================================================================

kind  = "block"
kit   = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 2

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# ------------------------------------------------------------------------------
# Clocks by mode
# ------------------------------------------------------------------------------

[timing]
max_delay_ns = 7.3

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 7.30
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name           = "cfg_clk"
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name           = "cfg_clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.6]

# ------------------------------------------------------------------------------
# Port budgets by mode
# ------------------------------------------------------------------------------

# register port, against cfg_clk
[[timing.port]]
name      = "cfg_*"
modes     = ["func"]
input_ns  = [0.0, 11.0]
output_ns = [0.0, 11.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

# track and result streams, against clk; both neighbours abut
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.1, 2.9]
output_ns = [0.0, 2.9]
driver    = "sg13g2_buf_4"
load_ff   = 10

# scan shift at 25 MHz
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.1, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

# ------------------------------------------------------------------------------
# Throughput and latency, from the testbench
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_track_interval_cycles"
max    = 192

[[goal]]
figure = "bench_idle_latency_cycles"
max    = 288

# ------------------------------------------------------------------------------
# Outline at RTL freeze, 4:1 at 52% starting utilization
# ------------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max    = 2263160

# ------------------------------------------------------------------------------
# Power of the func workload at typical, as the low-power implementation
# ------------------------------------------------------------------------------

[[goal]]
figure = "power_mw"
max    = 42.4
