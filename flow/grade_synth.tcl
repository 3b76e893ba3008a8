# ==============================================================================
# grade_synth.tcl : ORFS synthesis with delay mapping by unit
# ==============================================================================

# ORFS maps the whole design with one ABC call. Defined here ahead of it,
# this procedure stands in for that call (yosys -import leaves a command
# of the same name alone). The units named in GRADE_DELAY_UNITS are mapped
# first, by ORFS's delay script (GRADE_DELAY_SCRIPT), and the stock call
# then maps the rest with the area script of 1.0, since ABC leaves mapped
# cells as they are.
proc abc {args} {
    set delay_args $args
    set index [lsearch -exact $delay_args -script]
    if {$index < 0} {
        error "grade_synth.tcl: the ABC call has no -script"
    }
    lset delay_args [expr {$index + 1}] $::env(GRADE_DELAY_SCRIPT)

    set units {}
    foreach unit $::env(GRADE_DELAY_UNITS) {
        yosys select -assert-any *$unit*
        lappend units *$unit*
    }
    puts "grade_synth.tcl: delay mapping of $::env(GRADE_DELAY_UNITS)"
    yosys abc {*}$delay_args {*}$units
    yosys abc {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
