# ==============================================================================
# power_shift.tcl : estimate of the power in scan shift, typical corner
# ==============================================================================

# Sign-off measures power in the functional mode on the testbench's
# workload. Scan shift has no workload in the testbench, so its power is
# estimated here without vectors: the shift mode's constraints (both
# clocks at 25 MHz, scan_en and test_mode at 1), and every net toggling
# on half of the clock cycles with a duty of one half, as random scan data
# gives. The clocks toggle on every cycle. The figure is an estimate, not
# a measurement.

source [file dirname [info script]]/common.tcl

set spef $::env(POWER_SPEF)
set report $::env(POWER_REPORT)
if {![file isfile $spef]} {
    utl::error FLW 200 "$spef is missing"
}

foreach library [corner_libraries typ] {
    read_liberty $library
}
read_db $pnr_dir/6_final.odb
apply_design_settings
read_spef $spef

set ::clock_tree_built 1
set ::env(FLOW_SDC) [mode_constraints shift]
read_constraints
set_propagated_clock [all_clocks]

set_power_activity -global -activity 0.5 -duty 0.5

utl::redirectStringBegin
report_power
set text [utl::redirectStringEnd]
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
    utl::error FLW 201 "report_power gave no total line"
}
set handle [open $report w]
puts $handle "scan shift power estimate, typical corner, 25 MHz, activity 0.5 on every net"
puts $handle $text
puts $handle [format "power_shift_mw %.2f" [expr {$total * 1e3}]]
close $handle
puts [format "power_shift_mw %.2f" [expr {$total * 1e3}]]
