# ==============================================================================
# final.tcl : final database, DEF, netlist and extracted timing
# ==============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/extraction.tcl

set ::clock_tree_built 1
load_stage 5_3_eco

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches.
save_stage 6_final
write_def $pnr_dir/6_final.def
write_verilog $pnr_dir/6_final.v
write_verilog -include_pwr_gnd $pnr_dir/6_final_pg.v

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

# The extractor keeps its result to itself, so the timer reads it back
# from the SPEF, for each corner.
extract_spef $pnr_dir/6_final.spef
read_corner_spefs $pnr_dir/6_final.spef

report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns

# hold at the macro inputs, whose own hold is 0.27 to 0.32 ns at fast
set macro_inputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $sram_cell"] \
    -filter "direction == input"]
foreach corner {slow fast} {
    set path [find_timing_paths -to $macro_inputs -path_delay min -scenes $corner -group_path_count 1]
    puts [format "macro inputs hold slack %s %.3f ns" $corner [get_property [lindex $path 0] slack]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
