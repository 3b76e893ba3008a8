# ==============================================================================
# extract.tcl : parasitics of a routed stage
# ==============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/extraction.tcl

set stage $::env(EXTRACT_STAGE)
read_db $pnr_dir/$stage.odb
extract_spef $pnr_dir/$stage.spef
