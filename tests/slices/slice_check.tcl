# ==============================================================================
# slice_check.tcl : sliced bank registers against their scripted sites
# ==============================================================================

package require sha256

set here [file normalize [file dirname [info script]]]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set database       [setting SLICE_DB        [file join $here .. .. build pnr 6_final.odb]]
set sites_file     [setting SLICE_SITES     [file join $here .. .. build pnr slice_sites.txt]]
set reference_file [setting SLICE_REFERENCE [file join $here slice_sites.sha256]]
set limit_um       5.0
set checks         0
set misses         0

proc verdict {ok item detail} {
    puts [format "%-4s %-18s %s" [expr {$ok ? "ok" : "MISS"}] $item $detail]
    incr ::checks
    if {!$ok} {
        incr ::misses
    }
}

# ------------------------------------------------------------------------------
# Scripted sites
# ------------------------------------------------------------------------------

if {![file isfile $sites_file]} {
    utl::error FLW 90 "no sites file at $sites_file"
}
set channel [open $sites_file r]
fconfigure $channel -translation binary
set content [read $channel]
close $channel
if {[string trim $content] eq ""} {
    utl::error FLW 91 "$sites_file is empty"
}

# Only the newline that ends the last line is dropped, so a blank line
# anywhere else counts as unparsed.
set text $content
if {[string index $text end] eq "\n"} {
    set text [string range $text 0 end-1]
}
set lines [split $text \n]

set sites {}
set unparsed 0
set number 0
foreach line $lines {
    incr number
    if {[regexp {^(\S+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)$} $line -> name x y]} {
        lappend sites $name $x $y
    } else {
        puts "unparsed line $number: '$line'"
        incr unparsed
    }
}
verdict [expr {$unparsed == 0}] slice_sites \
    "[llength $lines] lines in $sites_file, $unparsed unparsed"

# ------------------------------------------------------------------------------
# Reproduction
# ------------------------------------------------------------------------------

set digest [sha2::sha256 -hex -- $content]
set line_count [llength $lines]

if {[setting SLICE_UPDATE 0] eq "1"} {
    if {$unparsed > 0} {
        utl::error FLW 92 "no reference is written from a sites file with unparsed lines"
    }
    set channel [open $reference_file w]
    puts $channel "# tests/slices/slice_check.tcl writes this with SLICE_UPDATE=1 from build/pnr/slice_sites.txt"
    puts $channel [format "%-8s %s" sha256 $digest]
    puts $channel [format "%-8s %s" lines $line_count]
    close $channel
    puts "reference $reference_file rewritten"
}

# A reference that is itself a sites list (the compact derivative's) is
# compared line by line.
set reference [dict create]
if {[file extension $reference_file] eq ".txt"} {
    if {![file isfile $reference_file]} {
        utl::error FLW 93 "no reference sites list at $reference_file"
    }
    set channel [open $reference_file r]
    fconfigure $channel -translation binary
    set reference_lines [lsearch -all -inline -not -regexp [split [string trimright [read $channel] \n] \n] {^#}]
    close $channel
    set first_difference ""
    for {set index 0} {$index < max([llength $lines], [llength $reference_lines])} {incr index} {
        if {[lindex $lines $index] ne [lindex $reference_lines $index]} {
            set first_difference "first difference at line [expr {$index + 1}]: '[lindex $lines $index]'"
            break
        }
    }
    dict set reference sha256 [expr {$first_difference eq "" ? $digest : "differs"}]
    dict set reference lines [llength $reference_lines]
    if {$first_difference ne ""} {
        puts $first_difference
    }
} elseif {[file isfile $reference_file]} {
    set channel [open $reference_file r]
    foreach line [split [read $channel] \n] {
        if {[llength $line] == 2 && ![string match #* $line]} {
            dict set reference {*}$line
        }
    }
    close $channel
}
if {[dict exists $reference sha256] && [dict exists $reference lines]} {
    set expected_digest [dict get $reference sha256]
    set expected_count  [dict get $reference lines]
    verdict [expr {$digest eq $expected_digest && $line_count == $expected_count}] slice_reproduction \
        "sha256 $digest ($line_count lines), reference $expected_digest ($expected_count lines)"
} else {
    verdict 0 slice_reproduction "no sha256 and line count in $reference_file"
}

# ------------------------------------------------------------------------------
# Distance after routing
# ------------------------------------------------------------------------------

read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The sites file holds names without the escapes of the database.
set instances [dict create]
foreach inst [$block getInsts] {
    dict set instances [string map {\\ {}} [$inst getName]] $inst
}

set missing 0
set far 0
set worst 0.0
set worst_name none
foreach {name site_x site_y} $sites {
    if {![dict exists $instances $name]} {
        puts "missing $name"
        incr missing
        continue
    }

    # the lower left corner, which place_inst set in slices.tcl
    lassign [[dict get $instances $name] getLocation] x y
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    set distance [expr {hypot($x - $site_x, $y - $site_y)}]
    if {$distance > $worst || $worst_name eq "none"} {
        set worst $distance
        set worst_name $name
    }
    if {$distance > $limit_um} {
        puts [format "far %s at (%.2f, %.2f), site (%.2f, %.2f), %.2f um" \
            $name $x $y $site_x $site_y $distance]
        incr far
    }
}

set found [expr {[llength $sites] / 3 - $missing}]
verdict [expr {$missing == 0}] slice_instances \
    "$found of [expr {[llength $sites] / 3}] found in $database, $missing missing"
verdict [expr {$far == 0 && $found > 0}] slice_distance \
    [format "worst %.3f um (%s), %d over %.1f um" $worst $worst_name $far $limit_um]

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$misses > 0} {
    puts "slice_check: $misses of $checks checks missed"
    exit 1
}
puts "slice_check: every sliced register within $limit_um um of its site"
