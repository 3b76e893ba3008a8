# ==============================================================================
# route.tcl : detailed routing of the patched block
# ==============================================================================

source [file dirname [info script]]/../flow/common.tcl
source [file dirname [info script]]/common.tcl
source $::env(ECO_CONES)

set ::eco_stage e3
read_db $pnr_dir/e2_patch.odb
set block [ord::get_db_block]
set old_cells [read_old_cells]

eco_route e3_route $old_cells
save_stage e3_route
