# ==============================================================================
# caulk_zf.sdc : caulk_zf clocks, port electricals and interfaces
# ==============================================================================

# func.sdc or shift.sdc, read first, set the mode and its case analysis. Read
# alone, as the flow reads it, the file leaves test_mode and scan_en free at
# the functional clock periods, so that repair sees the shift paths too.
if {![info exists czf_mode]} {
    set czf_mode flow
}
if {$czf_mode ni {flow func shift}} {
    error "caulk_zf.sdc: unknown mode $czf_mode"
}
set czf_constraints [file dirname [file normalize [info script]]]

# ------------------------------------------------------------------------------
# Speed grade
# ------------------------------------------------------------------------------

# A grade file read ahead of this one (grade_150.sdc) sets these figures.
# Without one they are those of the 137 MHz grade.
foreach {name value} {
    czf_clk_period   7.30
    czf_stream_delay 2.9
    czf_bound        7.3
    czf_test_bound   7.3
    czf_port_setup   0.0
} {
    if {![info exists $name]} {
        set $name $value
    }
}

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

set clk_period     $czf_clk_period
set cfg_clk_period 20.0
if {$czf_mode eq "shift"} {
    set clk_period     40.0
    set cfg_clk_period 40.0
}

create_clock -name clk     -period $clk_period     [get_ports clk]
create_clock -name cfg_clk -period $cfg_clk_period [get_ports cfg_clk]

set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.60 [get_clocks cfg_clk]
set_clock_uncertainty -hold  0.05 [get_clocks cfg_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Port drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ------------------------------------------------------------------------------
# Interfaces
# ------------------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the registers, which is
# the ideal clock edge until the clock tree is built.
#
# The chip's tree balances this mean arrival against the neighbours'
# registers. What it cannot balance, the 5% early and late derate on the
# block's insertion and on the chip's matching delay and the chip's tracking
# of the insertion across corners, comes to about 15% of the insertion, at
# most 0.25 ns at the fast corner within the insertion budget (Caulk-ZF
# specification, section 9.2). The flow therefore repairs hold on the clk
# ports against minimum delays 0.25 ns lower than the interface figures.
# At 150 MHz the stream ports' setup is short of the same share too, so
# the grade's flow repairs setup against maximum delays raised by it
# (czf_port_setup, grade_150.sdc). Sign-off's modes time the interface
# figures themselves.
set port_hold_margin 0.0
set port_setup_margin 0.0
if {$czf_mode eq "flow"} {
    set port_hold_margin 0.25
    set port_setup_margin $czf_port_setup
}
source /opt/signoff/sdc.tcl
set clk_edge     [at_mean_arrival clk]
set cfg_clk_edge [at_mean_arrival cfg_clk]

source [file join $czf_constraints track_stream.sdc]
source [file join $czf_constraints result_stream.sdc]
source [file join $czf_constraints register_port.sdc]
source [file join $czf_constraints resets.sdc]
source [file join $czf_constraints scan.sdc]
