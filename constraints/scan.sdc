# ==============================================================================
# scan.sdc : scan chain ports
# ==============================================================================

# budgets, scan shift at 25 MHz
set scan_input_max $czf_stream_delay
set scan_output_max $czf_stream_delay
if {$czf_mode eq "shift"} {
    set scan_input_max 10.0
    set scan_output_max 10.0
}

# chain clocks
# The cfg_clk registers form a chain of their own, whose pins are timed
# against cfg_clk. It is found from the register that drives its scan output,
# so every chain is timed against clk until the chains are stitched.
set cfg_cells [dict create]
foreach cell [all_registers -clock cfg_clk] {
    dict set cfg_cells [get_full_name $cell] 1
}
set scan_ports [dict create clk {} cfg_clk {}]
foreach port [get_ports scan_out*] {
    regexp {\[(\d+)\]} [get_full_name $port] -> bit
    set clock clk
    foreach cell [get_fanin -to $port -flat -only_cells -startpoints_only -trace_arcs all] {
        if {[dict exists $cfg_cells [get_full_name $cell]]} {
            set clock cfg_clk
        }
    }
    dict lappend scan_ports $clock [list [get_ports "scan_in\[$bit\]"] $port]
}

set scan_edges [dict create clk $clk_edge cfg_clk $cfg_clk_edge]
foreach clock {clk cfg_clk} {
    set chains [dict get $scan_ports $clock]
    if {![llength $chains]} {
        continue
    }
    set scan_inputs [lmap chain $chains {lindex $chain 0}]
    set scan_outputs [lmap chain $chains {lindex $chain 1}]
    set edge [dict get $scan_edges $clock]
    # the clk chains' pins take the flow's port hold margin (caulk_zf.sdc)
    set margin [expr {$clock eq "clk" ? $port_hold_margin : 0.0}]
    set_input_delay  {*}$edge -max $scan_input_max  $scan_inputs
    set_input_delay  {*}$edge -min [expr {0.1 - $margin}] $scan_inputs
    set_output_delay {*}$edge -max $scan_output_max $scan_outputs
    set_output_delay {*}$edge -min [expr {0.0 - $margin}] $scan_outputs
}

# ------------------------------------------------------------------------------
# Test pins
# ------------------------------------------------------------------------------

# func.sdc and shift.sdc hold test_mode and scan_en by case analysis. The flow
# leaves them free, and times them from the clk edge so that the clock gates'
# test pins count as constrained.
if {$czf_mode eq "flow"} {
    set test_inputs [get_ports {test_mode scan_en}]
    set_input_delay 0.0 {*}$clk_edge $test_inputs
    # The pins are static in each mode, so their spread to the scan
    # multiplexers, clock gates and reset bypass of either clock is bounded
    # to one clk period, or by the scan shift period in the 150 MHz grade
    # (grade_150.sdc).
    set_max_delay $czf_test_bound -ignore_clock_latency -from $test_inputs
    # Static pins need no hold check, and the bound above remains.
    set_false_path -hold -from $test_inputs
}
