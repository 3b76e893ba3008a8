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
# Netlist and cell models
# ------------------------------------------------------------------------------

source [file join $here .. sim_common.tcl]
lassign [prepare_netlist $source $build_dir xcheck] netlist models
set cell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

# REVISION 1.1 or 1.2 expects that revision's ID and result word
set defines {-DFUNCTIONAL}
set revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : ""}]
switch -- $revision {
    "" - 1.0 {}
    1.1 { lappend defines -DREVISION_1_1 }
    1.2 { lappend defines -DREVISION_1_2 }
    default {
        puts "xcheck: FAIL, no expectations for REVISION $revision"
        exit 1
    }
}
exec iverilog -g2012 -o $build_dir/xcheck_tb.vvp {*}$defines \
    -s xcheck_tb $here/xcheck_tb.v \
    $models $cell_dir/sg13g2_udp.v \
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
