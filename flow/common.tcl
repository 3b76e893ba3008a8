# ==============================================================================
# common.tcl : libraries, corners and constraints of every stage
# ==============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_cell    RM_IHPSG13_2P_256x16_c2_bm_bist
set pnr_dir      $::env(PNR_DIR)
set constraint_files [file normalize [file dirname [info script]]/../constraints]

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------

proc read_physical {} {
    read_lef $::platform_dir/lef/sg13g2_tech.lef
    read_lef $::platform_dir/lef/sg13g2_stdcell.lef
    read_lef $::sram_dir/lef/$::sram_cell.lef
}

# slow 1.08 V 125 C for setup, fast 1.32 V for hold
proc read_timing_libraries {} {
    define_corners slow fast
    read_liberty -corner slow $::platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty -corner slow $::sram_dir/lib/${::sram_cell}_slow_1p08V_125C.lib
    read_liberty -corner fast $::platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    read_liberty -corner fast $::sram_dir/lib/${::sram_cell}_fast_1p32V_m55C.lib
}

# The Liberty files of one corner, standard cells then the SRAM, for a
# session of that corner alone. The kit has no -40 C view of the SRAM, so
# the fast corner takes its -55 C view.
proc corner_libraries {corner} {
    set views {
        slow {slow_1p08V_125C slow_1p08V_125C}
        typ  {typ_1p20V_25C   typ_1p20V_25C}
        fast {fast_1p32V_m40C fast_1p32V_m55C}
    }
    if {![dict exists $views $corner]} {
        utl::error FLW 3 "unknown corner $corner"
    }
    lassign [dict get $views $corner] cell_view sram_view
    return [list $::platform_dir/lib/sg13g2_stdcell_$cell_view.lib \
        $::sram_dir/lib/${::sram_cell}_$sram_view.lib]
}

# the platform's list, which holds the clock gate that the RTL instantiates
proc apply_design_settings {} {
    set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
    read_wire_rc
}

# The platform's wire values are read once for each corner, with the
# capacitance 12% higher at slow and 12% lower at fast, as the extracted
# corners have it, so that estimates and extraction time the same corner.
proc read_wire_rc {} {
    rename ::set_layer_rc ::set_layer_rc_nominal
    rename ::set_wire_rc  ::set_wire_rc_nominal
    proc ::set_layer_rc {args} {
        ::set_layer_rc_nominal {*}[scale_capacitance $args] -corner $::rc_corner
    }
    proc ::set_wire_rc {args} {
        ::set_wire_rc_nominal {*}[scale_capacitance $args] -corner $::rc_corner
    }
    set scaled 0
    foreach {::rc_corner ::rc_scale} {slow 1.12 fast 0.88} {
        if {$::rc_corner in [sta::scenes]} {
            source $::platform_dir/setRC.tcl
            incr scaled
        }
    }
    rename ::set_layer_rc {}
    rename ::set_wire_rc  {}
    rename ::set_layer_rc_nominal ::set_layer_rc
    rename ::set_wire_rc_nominal  ::set_wire_rc

    # a session of one other corner (typical) takes the nominal values
    if {$scaled == 0} {
        source $::platform_dir/setRC.tcl
    }
}

proc scale_capacitance {arguments} {
    set index [lsearch -exact $arguments -capacitance]
    if {$index >= 0} {
        incr index
        lset arguments $index [expr {[lindex $arguments $index] * $::rc_scale}]
    }
    return $arguments
}

# Liberty allows 2.5 ns of slew at slow, so repair left single-drive cells
# on long nets whose extracted slew came out at 1 to 1.4 ns and cost up to
# 1 ns a stage in r07. Repair works to 0.75 ns, about a tenth of the
# period, and to the fanout limit of 8, which it does not read from the
# library's default.
proc apply_repair_limits {} {
    set_max_transition 0.75 [current_design]
    set_max_fanout 8 [current_design]
}

# Timing repair's buffers that drive another of its buffers, or are driven
# by one, are removed. remove_buffers with no names strips every buffer,
# the clock tree too, so it is called only with names.
proc remove_buffer_chains {} {
    set chained {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match *rebuffer* [$inst getName]]} {
            continue
        }
        set linked 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst && [string match *rebuffer* [[$other getInst] getName]]} {
                    set linked 1
                }
            }
        }
        if {$linked} {
            lappend chained [$inst getName]
        }
    }
    puts "buffer chains: [llength $chained] buffers removed"
    if {[llength $chained] > 0} {
        remove_buffers {*}$chained
    }
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# A constraint that matches nothing only warns in OpenSTA, so the warnings
# are caught and turned into a failure here. A mode file (func.sdc) is
# read ahead of caulk_zf.sdc.
proc read_constraints {} {
    utl::teeStringBegin
    foreach sdc $::env(FLOW_SDC) {
        read_sdc $sdc
    }
    set messages [utl::teeStringEnd]
    set unmatched [regexp -all -line {^.*(not found|no valid objects).*$} $messages]
    if {$unmatched > 0} {
        utl::error FLW 1 "$::env(FLOW_SDC): $unmatched constraints match nothing"
    }

    # on-chip variation
    set_timing_derate -early 0.95
    set_timing_derate -late  1.05
}

# The constraints of one sign-off mode: its mode file, the grade file where
# a speed grade is built (GRADE_SDC), then caulk_zf.sdc.
proc mode_constraints {mode} {
    set directory $::constraint_files
    if {$mode ni {func shift}} {
        utl::error FLW 4 "unknown mode $mode"
    }
    set files [list $directory/$mode.sdc]
    if {[info exists ::env(GRADE_SDC)] && $::env(GRADE_SDC) ne ""} {
        lappend files [file normalize $::env(GRADE_SDC)]
    }
    lappend files $directory/caulk_zf.sdc
    return $files
}

proc require_constrained {} {
    if {![check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks]} {
        utl::error FLW 2 "check_setup failed"
    }
}

# ------------------------------------------------------------------------------
# Stage databases
# ------------------------------------------------------------------------------

proc load_stage {name} {
    read_timing_libraries
    read_db $::pnr_dir/$name.odb
    apply_design_settings
    read_constraints
}

proc save_stage {name} {
    write_db $::pnr_dir/$name.odb
}
