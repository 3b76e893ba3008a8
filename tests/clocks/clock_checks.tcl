# ==============================================================================
# clock_checks.tcl : clock check at every corner and mode
# ==============================================================================

if {[llength $argv] != 3} {
    puts stderr "usage: tclsh tests/clocks/clock_checks.tcl DATABASE.odb PARASITICS.spef BUILD_DIR"
    exit 2
}
lassign [lmap path $argv {file normalize $path}] database spef build_dir
set here [file normalize [file dirname [info script]]]
file mkdir $build_dir

set clocks  {clk cfg_clk}
set corners {slow typ fast}
set modes   {func shift}
set threads 2
set jobs    2

# 137 MHz levels with CLOCK_BUDGETS empty, the 150 MHz grade with 150 and
# the compact derivative with compact
set budgets ""
if {[info exists ::env(CLOCK_BUDGETS)]} {
    set budgets $::env(CLOCK_BUDGETS)
}
if {$budgets ni {"" 150 compact}} {
    puts stderr "clock_checks: CLOCK_BUDGETS $budgets is neither empty, 150 nor compact"
    exit 2
}
set grade [expr {$budgets eq "150" ? "150" : ""}]
set banks 8

set ::env(CLOCK_DB)   $database
set ::env(CLOCK_SPEF) $spef
set ::env(PNR_DIR)    [file dirname $database]

# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------

set waiting {}
foreach corner $corners {
    foreach mode $modes {
        lappend waiting [list $corner $mode]
    }
}
set running 0
set results {}

proc start_session {} {
    global waiting running threads here build_dir
    lassign [lindex $waiting 0] corner mode
    set waiting [lrange $waiting 1 end]
    set ::env(CLOCK_CORNER) $corner
    set ::env(CLOCK_MODE)   $mode

    # the flow's corner copy (slow max RC, fast min RC) where it wrote one
    set ::env(CLOCK_SPEF) $::spef
    set corner_spef [file rootname $::spef]_$corner.spef
    if {[file isfile $corner_spef]} {
        set ::env(CLOCK_SPEF) $corner_spef
    }
    set channel [open |[list openroad -no_init -exit -threads $threads $here/clock_check.tcl 2>@1] r]
    fconfigure $channel -blocking 0
    fileevent $channel readable [list read_session $channel $corner $mode {} [clock seconds]]
    incr running
}

proc read_session {channel corner mode output started} {
    append output [read $channel]
    if {![eof $channel]} {
        fileevent $channel readable [list read_session $channel $corner $mode $output $started]
        return
    }
    fconfigure $channel -blocking 1
    set status 0
    if {[catch {close $channel} message options]} {
        set code [dict get $options -errorcode]
        set status [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : $message}]
    }
    set handle [open $::build_dir/clock_check_${corner}_$mode.log w]
    puts -nonewline $handle $output
    close $handle
    dict set ::results "$corner $mode" [list $status $output [expr {[clock seconds] - $started}]]
    incr ::running -1
}

while {[llength $waiting] > 0 || $running > 0} {
    while {[llength $waiting] > 0 && $running < $jobs} {
        start_session
    }
    vwait running
}

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

set lines {}
set failures {}
set seen {}
foreach corner $corners {
    foreach mode $modes {
        lassign [dict get $results "$corner $mode"] status output seconds
        foreach line [split $output \n] {
            if {[regexp {^clock_check\s+(\S+)\s+(\S+)\s+(\S+)\s+(sinks|ports\s+\S+|bank\s+\d+)} $line -> clock line_corner line_mode kind]} {
                lappend lines $line
                if {[lindex $kind 0] eq "bank"} {
                    set kind "bank [lindex $kind 1]"
                } else {
                    set kind [lindex $kind 0]
                }
                dict incr seen "$clock $line_corner $line_mode $kind"
            }
        }
        if {$status ne "0"} {
            set errors [lsearch -all -inline -regexp [split $output \n] {ERROR|Error}]
            lappend failures [string trim "$corner $mode exited $status after $seconds s [join $errors {; }]"]
        }
    }
}

foreach line $lines {
    if {[string match "* MISS" $line]} {
        lappend failures "over the limit: $line"
    }
}
# each session gives a line of skew and insertion and two lines of port
# margins (setup and hold) for each clock, and in the grade a line of read
# skew for each bank of clk
set kinds {sinks 1 ports 2}
foreach corner $corners {
    foreach mode $modes {
        foreach clock $clocks {
            set clock_kinds $kinds
            if {$grade ne "" && $clock eq "clk"} {
                for {set bank 0} {$bank < $banks} {incr bank} {
                    dict set clock_kinds "bank $bank" 1
                }
            }
            dict for {kind count} $clock_kinds {
                if {![dict exists $seen "$clock $corner $mode $kind"]
                    || [dict get $seen "$clock $corner $mode $kind"] != $count} {
                    lappend failures "$kind: not $count result lines for $clock $corner $mode"
                }
            }
        }
    }
}
set expected [expr {3 * [llength $clocks] * [llength $corners] * [llength $modes]}]
if {$grade ne ""} {
    incr expected [expr {$banks * [llength $corners] * [llength $modes]}]
}
if {[llength $lines] != $expected} {
    lappend failures "[llength $lines] result lines, $expected expected"
}

set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
set handle [open $build_dir/clock_checks.txt w]
puts $handle "database $database"
puts $handle "parasitics $spef"
if {$grade ne ""} {
    puts $handle "grade $grade MHz"
} elseif {$budgets ne ""} {
    puts $handle "budgets $budgets"
}
foreach line [concat $lines $failures] {
    puts $handle $line
    puts $line
}
puts $handle "clock_checks: $verdict"
close $handle
puts "clock_checks: $verdict"

if {$verdict ne "PASS"} {
    exit 1
}
