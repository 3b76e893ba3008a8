# ==============================================================================
# xcheck_sim.tcl : four-state netlist simulation from reset
# ==============================================================================

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh tests/xcheck/xcheck_sim.tcl DATABASE.odb|NETLIST.v BUILD_DIR"
    exit 2
}
lassign $argv source build_dir
set source    [file normalize $source]
set build_dir [file normalize $build_dir]
set here      [file normalize [file dirname [info script]]]
set started   [clock milliseconds]
file mkdir $build_dir

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

if {[file extension $source] eq ".odb"} {
    set netlist $build_dir/caulk_zf.v
    exec openroad -threads 4 -no_init << "read_db $source\nwrite_verilog $netlist\nexit\n" \
        > $build_dir/netlist.log 2>@1
} else {
    set netlist $source
}
puts "xcheck: netlist $netlist from $source"

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

# The kit's flip-flops and latches switch Q in zero time, so a register
# behind a clock gate or clock buffer would take its neighbour's new value.
# A copy of the models with 100 ps on Q and Q_N keeps every capture on the
# old value. The SRAM model is the kit's functional one, whose words start
# unknown.
set cell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
set handle [open $cell_dir/sg13g2_stdcell.v]
set cells [read $handle]
close $handle
set delayed [regsub -all {buf \((Q|Q_N), (int_fwire_IQN?)\);} $cells {buf #0.1 (\1, \2);} cells]
set handle [open $build_dir/sg13g2_stdcell_qdelay.v w]
puts -nonewline $handle $cells
close $handle
puts "xcheck: kit cell models with 100 ps on Q, $delayed outputs, SRAM model with FUNCTIONAL"

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

exec iverilog -g2012 -o $build_dir/xcheck_tb.vvp -DFUNCTIONAL \
    -s xcheck_tb $here/xcheck_tb.v \
    $build_dir/sg13g2_stdcell_qdelay.v $cell_dir/sg13g2_udp.v \
    $sram_dir/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
    $sram_dir/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $netlist > $build_dir/compile.log 2>@1
set compiled [clock milliseconds]

set log [exec vvp -n $build_dir/xcheck_tb.vvp 2>@1]
set handle [open $build_dir/xcheck_tb.log w]
puts $handle $log
close $handle
puts $log

set finished [clock milliseconds]
puts [format "xcheck: compile %.1f s, simulation %.1f s, total %.1f s" \
    [expr {($compiled - $started) / 1000.0}] \
    [expr {($finished - $compiled) / 1000.0}] \
    [expr {($finished - $started) / 1000.0}]]

if {![regexp {XCHECK PASS} $log]} {
    puts "xcheck: FAIL"
    exit 1
}
puts "xcheck: PASS"
