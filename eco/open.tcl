# ==============================================================================
# open.tcl : the routed 1.0 block without its fill
# ==============================================================================

source [file dirname [info script]]/../flow/common.tcl

read_db $::env(ECO_START)
set block [ord::get_db_block]

# fill and decap go first, so that the new cells find free sites
set before [llength [$block getInsts]]
remove_fillers
puts "open: [expr {$before - [llength [$block getInsts]]}] fill cells removed"

set handle [open $pnr_dir/e1_cells.txt w]
foreach inst [$block getInsts] {
    puts $handle [$inst getName]
}
close $handle
save_stage e1_open
