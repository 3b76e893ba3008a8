# ==============================================================================
# count_model.tcl : macro accesses and gated edges from the model
# ==============================================================================

# Reads a case set (beats and layer table) and returns a dict of figures:
# per bank the port B reads, the port A writes of revision 1.1 and those
# of the low-power block, and the event counts that the gate table names.
proc count_expectations {model case_dir set} {
    uplevel #0 [list source $model]

    # layer table
    set handle [open [file join $case_dir $set.layers]]
    set table {}
    foreach line [split [read $handle] \n] {
        set line [string trim $line]
        if {$line eq "" || [string match //* $line]} {
            continue
        }
        lappend table [expr {"0x$line"}]
    }
    close $handle

    # beats, up to the end marker
    set handle [open [file join $case_dir $set.beats]]
    set beats {}
    foreach line [split [read $handle] \n] {
        set line [string trim $line]
        if {$line eq "" || [string match //* $line]} {
            continue
        }
        set last [expr {"0x[string index $line 0]"}]
        if {$last > 1} {
            break
        }
        lappend beats [list $last [expr {"0x[string range $line 1 end]"}]]
    }
    close $handle

    set tracks [czf::run $table $beats]

    # histogram words of every track
    # A vote writes in 1.1 whatever the word holds, and in the low-power
    # block only when its bit is new. The scan reads all 64 rows of the
    # slot and clears only those that are not zero.
    for {set bank 0} {$bank < 8} {incr bank} {
        set votes($bank)   0
        set changes($bank) 0
        set rows($bank)    0
    }
    set index 0
    foreach track $tracks {
        array unset word
        foreach point [dict get $track points] {
            lassign $point superlayer s zl zr
            foreach z [list $zl $zr] {
                for {set c 0} {$c < 32} {incr c} {
                    set z0 [expr {$z - (($s * (2 * $c - 31)) >> 5)}]
                    if {$z0 + 4096 < 0 || $z0 + 4096 >= 8192} {
                        continue
                    }
                    set bank [expr {$c % 8}]
                    set key  $bank,[expr {($z0 + 4096) >> 7}]
                    set bit  [expr {1 << (4 * ($c / 8) + $superlayer)}]
                    incr votes($bank)
                    if {![info exists word($key)]} {
                        set word($key) 0
                        incr rows($bank)
                    }
                    if {!($word($key) & $bit)} {
                        incr changes($bank)
                        set word($key) [expr {$word($key) | $bit}]
                    }
                }
            }
        }

        # slots in turn, hits by their index in the slot context
        set slot [expr {$index % 4}]
        dict incr figures tracks_slot$slot
        set hits [llength [dict get $track points]]
        dict incr figures hits $hits
        for {set hit 0} {$hit < $hits} {incr hit} {
            dict incr figures hits_slot${slot}_$hit
        }
        incr index
    }

    set scans [llength $tracks]
    dict set figures tracks $scans

    # one load of the table
    dict set figures table_writes 1
    for {set bank 0} {$bank < 8} {incr bank} {
        dict set figures votes_$bank $votes($bank)
        dict set figures changed_$bank $changes($bank)
        dict set figures rows_$bank $rows($bank)
        dict set figures reads_$bank [expr {$votes($bank) + 64 * $scans}]
        dict set figures writes_1.1_$bank [expr {256 + $votes($bank) + 64 * $scans}]
        dict set figures writes_lp_$bank [expr {256 + $changes($bank) + $rows($bank)}]
    }
    return $figures
}

# ------------------------------------------------------------------------------
# Table of the figures
# ------------------------------------------------------------------------------

if {[info exists argv0] && [file tail $argv0] eq [file tail [info script]]} {
    if {[llength $argv] != 2} {
        puts stderr "usage: tclsh tests/power/count_model.tcl MODEL.tcl CASE_DIR"
        exit 2
    }
    lassign $argv model case_dir
    set figures [count_expectations $model $case_dir workload]
    puts [format "%-5s %6s %8s %6s %6s %11s %10s" bank votes changed rows reads "writes 1.1" "writes lp"]
    for {set bank 0} {$bank < 8} {incr bank} {
        puts [format "%-5d %6d %8d %6d %6d %11d %10d" $bank \
                  [dict get $figures votes_$bank] [dict get $figures changed_$bank] \
                  [dict get $figures rows_$bank] [dict get $figures reads_$bank] \
                  [dict get $figures writes_1.1_$bank] [dict get $figures writes_lp_$bank]]
    }
    puts "tracks [dict get $figures tracks], hits [dict get $figures hits]"
}
