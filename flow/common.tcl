# ==============================================================================
# common.tcl : libraries, corners and constraints of every stage
# ==============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_cell    RM_IHPSG13_2P_256x16_c2_bm_bist
set pnr_dir      $::env(PNR_DIR)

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

# the platform's list, which holds the clock gate that the RTL instantiates
proc apply_design_settings {} {
    set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
    source $::platform_dir/setRC.tcl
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
