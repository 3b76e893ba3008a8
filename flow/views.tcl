# ==============================================================================
# views.tcl : hand-off views of one mode at one corner
# ==============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/extraction.tcl

# One mode and one corner a session: with several corners loaded, the fast
# timing view would take the slow corner's clock to output and hide hold
# misses above. VIEW_CORNER sdc writes the mode's constraints alone.
set mode     $::env(VIEW_MODE)
set corner   $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# each mode's constraints, as sign-off reads them for that mode
set ::env(FLOW_SDC) [mode_constraints $mode]

# the SDC sessions read the slow corner's views
foreach library [corner_libraries [expr {$corner eq "sdc" ? "slow" : $corner}]] {
    read_liberty $library
}

read_db $pnr_dir/6_final.odb
apply_design_settings
set ::clock_tree_built 1

# The hand-off SDC of each mode is written as read, in a session of its
# own, so that it sources no file. For the timing views the clock ports
# get no driving cell, because write_timing_model would count its delay
# into every arc (set_drive 0 does not remove one), and the chip's own tree
# and buffers replace it.
if {$corner eq "sdc"} {
    read_constraints
    write_sdc -no_timestamp $view_dir/caulk_zf_$mode.sdc
    exit
}

rename set_driving_cell set_driving_cell_all
proc set_driving_cell {args} {
    set ports {}
    foreach port [get_ports [lindex $args end]] {
        if {[get_full_name $port] ni {clk cfg_clk}} {
            lappend ports $port
        }
    }
    set_driving_cell_all {*}[lrange $args 0 end-1] $ports
}
read_constraints
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# slow with max RC, fast with min RC, typical with the nominal extraction.
# The parasitics do not depend on the mode: the functional session of each
# corner extracts them, and the shift session reads that file.
set spef $view_dir/caulk_zf_$corner.spef
if {$mode eq "func"} {
    extract_spef $view_dir/caulk_zf_nominal.spef
    if {$corner eq "typ"} {
        file rename -force $view_dir/caulk_zf_nominal.spef $spef
    } else {
        file rename -force $view_dir/caulk_zf_nominal_$corner.spef $spef
    }
    file delete {*}[glob -nocomplain $view_dir/caulk_zf_nominal*.spef]
} elseif {![file isfile $spef]} {
    utl::error FLW 182 "$spef is missing: write the func view of $corner first"
}
read_spef $spef

# ------------------------------------------------------------------------------
# Timing view
# ------------------------------------------------------------------------------

# no source latency in the model
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name caulk_zf_${mode}_$corner $view_dir/caulk_zf_${mode}_$corner.lib

# ------------------------------------------------------------------------------
# Abstract and netlist
# ------------------------------------------------------------------------------

if {$mode eq "func" && $corner eq "typ"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/caulk_zf.lef
    write_verilog $view_dir/caulk_zf.v
}
