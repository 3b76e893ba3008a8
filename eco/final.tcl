# ==============================================================================
# final.tcl : fill, final database and extracted timing of the ECO
# ==============================================================================

source [file dirname [info script]]/../flow/common.tcl
source [file dirname [info script]]/../flow/extraction.tcl
source [file dirname [info script]]/../flow/routing.tcl

set ::clock_tree_built 1
load_stage e5_repair

filler_placement $::fill_cells
check_placement -verbose
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Written ahead of extraction, which drops the router's patches.
save_stage 6_final
write_def $pnr_dir/6_final.def
write_verilog $pnr_dir/6_final.v
write_verilog -include_pwr_gnd $pnr_dir/6_final_pg.v

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

extract_spef $pnr_dir/6_final.spef
read_corner_spefs $pnr_dir/6_final.spef

report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -through [get_pins -hierarchical eco_*] -format end -group_path_count 8
report_checks -path_delay min -through [get_pins -hierarchical eco_*] -format end -group_path_count 8
report_check_types -max_slew -max_capacitance -max_fanout -violators
