# ==============================================================================
# views.tcl : hand-off views of one corner
# ==============================================================================

source [file dirname [info script]]/common.tcl

# One corner a session: with several corners loaded, the fast timing view
# would take the slow corner's clock to output and hide hold misses above.
set corner   $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

set libraries [dict create \
    slow [list sg13g2_stdcell_slow_1p08V_125C ${sram_cell}_slow_1p08V_125C] \
    fast [list sg13g2_stdcell_fast_1p32V_m40C ${sram_cell}_fast_1p32V_m55C] \
    typ  [list sg13g2_stdcell_typ_1p20V_25C   ${sram_cell}_typ_1p20V_25C]]
lassign [dict get $libraries $corner] cell_lib sram_lib
read_liberty $platform_dir/lib/$cell_lib.lib
read_liberty $sram_dir/lib/$sram_lib.lib

read_db $pnr_dir/6_final.odb
apply_design_settings
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# constraints as read, before the view settings below
if {$corner eq "slow"} {
    write_sdc -no_timestamp $view_dir/caulk_zf.sdc
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/caulk_zf_$corner.spef
read_spef $view_dir/caulk_zf_$corner.spef

# ------------------------------------------------------------------------------
# Timing view
# ------------------------------------------------------------------------------

# The model must not carry the source latency or the drive of the clock
# ports, which the chip's own tree and buffers replace.
set_clock_latency -source 0 [all_clocks]
set_drive 0 [get_ports {clk cfg_clk}]
write_timing_model -library_name caulk_zf_$corner $view_dir/caulk_zf_$corner.lib

# ------------------------------------------------------------------------------
# Abstract and netlist
# ------------------------------------------------------------------------------

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/caulk_zf.lef
    write_verilog $view_dir/caulk_zf.v
}
