# ==============================================================================
# sim_common.tcl : netlist and cell models for netlist simulations
# ==============================================================================

# Writes the netlist of a database (or takes a netlist as given) and a copy
# of the kit's cell models with 100 ps on Q and Q_N. Returns the netlist
# and the model file.
proc prepare_netlist {source build_dir tag} {
    if {[file extension $source] eq ".odb"} {
        set netlist $build_dir/caulk_zf.v
        exec openroad -threads 4 -no_init << "read_db $source\nwrite_verilog $netlist\nexit\n" \
            > $build_dir/netlist.log 2>@1
    } else {
        set netlist $source
    }
    puts "$tag: netlist $netlist from $source"

    # The kit's flip-flops and latches switch Q in zero time, so a register
    # behind a clock gate or clock buffer, which sees its edge a few delta
    # cycles late, would take its neighbour's new value. The delay on Q
    # keeps every capture on the old value.
    set cell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
    set handle [open $cell_dir/sg13g2_stdcell.v]
    set cells [read $handle]
    close $handle
    set delayed [regsub -all {buf \((Q|Q_N), (int_fwire_IQN?)\);} $cells {buf #0.1 (\1, \2);} cells]
    set models $build_dir/sg13g2_stdcell_qdelay.v
    set handle [open $models w]
    puts -nonewline $handle $cells
    close $handle
    puts "$tag: kit cell models with 100 ps on Q, $delayed outputs"

    return [list $netlist $models]
}
