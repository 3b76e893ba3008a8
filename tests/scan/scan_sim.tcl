# ==============================================================================
# scan_sim.tcl : scan shift simulation of every chain
# ==============================================================================

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh tests/scan/scan_sim.tcl DATABASE.odb|NETLIST.v BUILD_DIR"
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
lassign [prepare_netlist $source $build_dir scan] netlist models
set cell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# ------------------------------------------------------------------------------
# Netlist connections
# ------------------------------------------------------------------------------

set handle [open $netlist]
set text [read $handle]
close $handle

set loads  [dict create]
set output [dict create]
set master [dict create]
set scd    [dict create]

foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> target value]} {
        dict lappend loads $value [list = $target]
        continue
    }
    if {![regexp {^(sg13g2_\w+)\s+(\S+)\s*\((.*)\)$} $statement -> cell inst pins]} {
        continue
    }
    if {[regexp {^sg13g2_sdf} $cell]} {
        set kind flop
    } elseif {[regexp {^sg13g2_(buf|dlygate\w*)_} $cell]} {
        set kind buffer
    } elseif {[regexp {^sg13g2_inv_} $cell]} {
        set kind inverter
    } else {
        continue
    }
    dict set master $inst $kind
    foreach {-> pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $pins] {
        switch -- $pin {
            Q - X - Y {
                dict set output $inst $net
            }
            SCD {
                dict set scd $inst $net
                dict lappend loads $net [list $inst SCD]
            }
            A {
                if {$kind ne "flop"} {
                    dict lappend loads $net [list $inst A]
                }
            }
        }
    }
}
puts "scan: [dict size $scd] scan flip-flops in the netlist"

# ------------------------------------------------------------------------------
# Chain trace
# ------------------------------------------------------------------------------

# Loads of one net through buffers, inverters and assigns: the SCD pins
# reached, each with its inversion, and the ports reached.
proc scan_loads {net} {
    set found {}
    set ports {}
    set pending [list [list $net 0]]
    while {[llength $pending] > 0} {
        set pending [lassign $pending item]
        lassign $item net invert
        if {[regexp {^scan_out\[\d+\]$} $net]} {
            lappend ports [list $net $invert]
        }
        if {![dict exists $::loads $net]} {
            continue
        }
        foreach load [dict get $::loads $net] {
            lassign $load inst pin
            if {$inst eq "="} {
                lappend pending [list $pin $invert]
            } elseif {$pin eq "SCD"} {
                lappend found [list $inst $invert]
            } elseif {[dict exists $::output $inst]} {
                set flip [expr {[dict get $::master $inst] eq "inverter"}]
                lappend pending [list [dict get $::output $inst] [expr {$invert ^ $flip}]]
            }
        }
    }
    return [list $found $ports]
}

set chain_count 16
set failed 0
set lengths {}
set inverts {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net "scan_in\[$chain\]"
    set invert 0
    set members {}
    set visited [dict create]
    set problem ""
    while 1 {
        lassign [scan_loads $net] found ports
        if {[llength $found] == 0} {
            if {[llength $ports] == 1 && [lindex $ports 0 0] eq "scan_out\[$chain\]"} {
                set invert [expr {$invert ^ [lindex $ports 0 1]}]
            } elseif {[llength $ports] == 0} {
                set problem "ends after [llength $members] flip-flops at net $net"
            } else {
                set problem "reaches [join [lsort -unique [lmap port $ports {lindex $port 0}]]]"
            }
            break
        }
        if {[llength $found] > 1} {
            set problem "forks after [llength $members] flip-flops at net $net"
            break
        }
        lassign [lindex $found 0] inst flip
        if {[dict exists $visited $inst]} {
            set problem "loops at $inst"
            break
        }
        dict set visited $inst 1
        lappend members $inst
        set invert [expr {$invert ^ $flip}]
        if {![dict exists $output $inst]} {
            set problem "ends at $inst, whose Q is open"
            break
        }
        set net [dict get $output $inst]
    }
    if {$problem ne ""} {
        puts [format "chain %2d  trace FAIL  %s" $chain $problem]
        incr failed
        lappend lengths 0
    } else {
        lappend lengths [llength $members]
    }
    lappend inverts $invert
}

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

set handle [open $build_dir/scan_chains.vh w]
puts $handle "// chain lengths and inversions traced from $netlist"
set words {}
foreach length [lreverse $lengths] {
    lappend words "16'd$length"
}
puts $handle "localparam \[16*16-1:0\] CHAIN_LENGTH = {[join $words {, }]};"
puts $handle "localparam \[15:0\] CHAIN_INVERT = 16'b[join [lreverse $inverts] {}];"
close $handle

exec iverilog -g2012 -o $build_dir/scan_tb.vvp -I $build_dir -DFUNCTIONAL \
    -s scan_tb $here/scan_tb.v \
    $models $cell_dir/sg13g2_udp.v \
    $sram_dir/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
    $sram_dir/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $netlist > $build_dir/compile.log 2>@1
set compiled [clock milliseconds]

set log [exec vvp -n $build_dir/scan_tb.vvp 2>@1]
set handle [open $build_dir/scan_tb.log w]
puts $handle $log
close $handle
puts $log

set finished [clock milliseconds]
puts [format "scan: compile %.1f s, simulation %.1f s, total %.1f s" \
    [expr {($compiled - $started) / 1000.0}] \
    [expr {($finished - $compiled) / 1000.0}] \
    [expr {($finished - $started) / 1000.0}]]

if {$failed > 0 || ![regexp {SCAN PASS} $log]} {
    puts "scan: FAIL"
    exit 1
}
puts "scan: PASS"
