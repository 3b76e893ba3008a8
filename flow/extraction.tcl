# ==============================================================================
# extraction.tcl : extracted parasitics for the slow and fast corners
# ==============================================================================

# The rules give one nominal extraction. The slow corner reads it with the
# capacitance 12% higher and the fast one 12% lower, the spread of the
# kit's extraction corners, so that the flow times routed wires as the
# sign-off corners do (max RC at slow, min RC at fast). Extraction drops
# the router's patches from the database, so a database is written before
# it, never after.
set ::capacitance_scale {slow 1.12 fast 0.88}

proc extract_spef {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform_dir/IHP_rcx_patterns.rules
    write_spef $spef

    dict for {corner scale} $::capacitance_scale {
        set scaled [file rootname $spef]_$corner.spef
        exec sed -e "0,/^\\*C_UNIT 1 PF\$/s//*C_UNIT $scale PF/" $spef > $scaled
        if {[catch {exec grep -m 1 -x "\\*C_UNIT $scale PF" $scaled}]} {
            utl::error FLW 80 "$spef: no capacitance unit line to scale"
        }
    }
}

proc read_corner_spefs {spef} {
    foreach corner [dict keys $::capacitance_scale] {
        read_spef -corner $corner [file rootname $spef]_$corner.spef
    }
    report_parasitic_annotation
}
