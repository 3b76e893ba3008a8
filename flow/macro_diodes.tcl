# ==============================================================================
# macro_diodes.tcl : antenna diodes at the SRAMs' signal pins
# ==============================================================================

# The SRAM's abstract gives each input pin its gate area but not the
# metal inside the macro, which takes up to 81 of the limit of 200 on
# Metal2 (ANTENNAMAXAREACAR in its LEF). check_antennas and sign-off's
# antenna check count only this block's wires, so a net into an SRAM can
# break the rule in the GDS while both pass. The gates on a net that an
# SRAM drives are in the same position: the macro's driver joins them
# only through metal that the abstract does not show.
#
# macro_diodes gives every SRAM signal input a diode in the free site
# nearest the pin, in the rows outside the macro's halo, and every gate
# on a net that an SRAM drives one in the free site nearest the gate. The
# diodes are FIRM on legal sites, so no other cell moves, and clear of the
# widest size of each FIRM neighbour, which repair may size up in place.
# A pin or
# gate that already has a diode on its net within diode_reach_um keeps
# it, so the procedure can run again after a repair that split such a
# net.

set ::macro_diode_cell   sg13g2_antennanp
set ::macro_diode_prefix sram_diode_
set ::diode_reach_um     100.0
set ::diode_row_span     10

proc macro_diode_masters {} {
    set masters {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] eq "BLOCK"} {
                lappend masters [$master getName]
            }
        }
    }
    return $masters
}

proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A diode on NET whose centre lies within the reach of X Y, in Manhattan
# distance.
proc diode_near {net x y} {
    set reach [expr {round($::diode_reach_um * [[ord::get_db_block] getDbUnitsPerMicron])}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ne $::macro_diode_cell || [$inst getPlacementStatus] eq "NONE"} {
            continue
        }
        lassign [inst_centre $inst] dx dy
        if {abs($dx - $x) + abs($dy - $y) <= $reach} {
            return 1
        }
    }
    return 0
}

# ------------------------------------------------------------------------------
# Free sites
# ------------------------------------------------------------------------------

# The width of the widest cell of MASTER's family (its name without the
# drive strength).
proc widest_size {master} {
    set name [$master getName]
    if {![info exists ::diode_widest($name)]} {
        set family [regsub {_[0-9]+$} $name {}]
        set widest [$master getWidth]
        foreach lib [[ord::get_db] getLibs] {
            foreach other [$lib getMasters] {
                if {[regsub {_[0-9]+$} [$other getName] {}] eq $family} {
                    set widest [expr {max($widest, [$other getWidth])}]
                }
            }
        }
        set ::diode_widest($name) $widest
    }
    return $::diode_widest($name)
}

# Row segments by their lower edge, and the spans that placed cells take
# in each, sorted by their left edge.
proc build_site_map {} {
    set block [ord::get_db_block]
    set ::diode_rows [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend ::diode_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] \
            [[$row getSite] getWidth] [$box yMax]]
    }
    set first [lindex [lsort -integer [dict keys $::diode_rows]] 0]
    set ::diode_row_height [expr {[lindex [dict get $::diode_rows $first] 0 4] - $first}]
    set ::diode_taken [dict create]
    foreach y [dict keys $::diode_rows] {
        dict set ::diode_taken $y {}
    }
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] getType] eq "BLOCK"} {
            continue
        }
        set box [$inst getBBox]
        set right [$box xMax]
        if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED}} {
            set right [expr {[$box xMin] + [widest_size [$inst getMaster]]}]
        }
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $::diode_row_height} {
            if {[dict exists $::diode_taken $y]} {
                dict lappend ::diode_taken $y [list [$box xMin] $right]
            }
        }
    }
    foreach y [dict keys $::diode_taken] {
        dict set ::diode_taken $y [lsort -integer -index 0 [dict get $::diode_taken $y]]
    }
}

# The legal left edge in row Y nearest to X for a cell of WIDTH, with its
# distance, or an empty list.
proc nearest_free_site {y x width} {
    set best {}
    set spans [dict get $::diode_taken $y]
    foreach segment [dict get $::diode_rows $y] {
        lassign $segment left right orient site
        # gaps between the taken spans inside this segment
        set edge $left
        set gaps {}
        foreach span $spans {
            lassign $span x0 x1
            if {$x1 <= $left || $x0 >= $right} {
                continue
            }
            if {$x0 > $edge} {
                lappend gaps [list $edge $x0]
            }
            set edge [expr {max($edge, $x1)}]
        }
        if {$edge < $right} {
            lappend gaps [list $edge $right]
        }
        foreach gap $gaps {
            lassign $gap g0 g1
            # site-aligned positions inside the gap
            set first [expr {$left + (($g0 - $left + $site - 1) / $site) * $site}]
            set last [expr {$left + (($g1 - $width - $left) / $site) * $site}]
            if {$last < $first} {
                continue
            }
            set want [expr {$left + round(double($x - $width / 2 - $left) / $site) * $site}]
            set at [expr {min(max($want, $first), $last)}]
            set distance [expr {abs($at + $width / 2 - $x)}]
            if {$best eq "" || $distance < [lindex $best 1]} {
                set best [list $at $distance $orient]
            }
        }
    }
    return $best
}

proc take_site {y x0 x1} {
    set spans [dict get $::diode_taken $y]
    lappend spans [list $x0 $x1]
    dict set ::diode_taken $y [lsort -integer -index 0 $spans]
}

# The free site nearest to X Y among ROWS, counting the distance in x and
# in y from the row's centre.
proc place_near {rows x y} {
    set width [[[ord::get_db] findMaster $::macro_diode_cell] getWidth]
    set best {}
    foreach row_y $rows {
        set found [nearest_free_site $row_y $x $width]
        if {$found eq ""} {
            continue
        }
        lassign $found at distance orient
        set top [lindex [dict get $::diode_rows $row_y] 0 4]
        set cost [expr {$distance + abs(($row_y + $top) / 2 - $y)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $at $row_y $orient]
        }
    }
    return $best
}

# SPAN rows on the pin's side of the macro, nearest to its edge first.
proc rows_beside_macro {macro y span} {
    set box [$macro getBBox]
    set below [expr {$y < ([$box yMin] + [$box yMax]) / 2}]
    set rows {}
    foreach row_y [lsort -integer [dict keys $::diode_rows]] {
        set top [lindex [dict get $::diode_rows $row_y] 0 4]
        if {($below && $top <= [$box yMin]) || (!$below && $row_y >= [$box yMax])} {
            lappend rows $row_y
        }
    }
    if {$below} {
        set rows [lreverse $rows]
    }
    return [lrange $rows 0 [expr {$span - 1}]]
}

# SPAN rows around a gate's own row.
proc rows_around {y span} {
    set all [lsort -integer [dict keys $::diode_rows]]
    set rows {}
    foreach row_y $all {
        if {abs($row_y - $y) <= $span / 2 * $::diode_row_height} {
            lappend rows $row_y
        }
    }
    return $rows
}

# A diode joined to NET in the free site nearest X Y among the rows that
# ROWS_PROC gives for a span of rows, widened until a site is found, with
# its distance. With NET empty the diode is left unjoined, as a spare for a
# later call.
proc add_macro_diode {net rows_proc x y} {
    set block [ord::get_db_block]
    set found ""
    foreach span [list $::diode_row_span [expr {2 * $::diode_row_span}] [expr {4 * $::diode_row_span}]] {
        set found [place_near [{*}$rows_proc $span] $x $y]
        if {$found ne ""} {
            break
        }
    }
    if {$found eq ""} {
        utl::error FLW 90 "no free site for a diode near [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
    }
    lassign $found cost at row_y orient
    set master [[ord::get_db] findMaster $::macro_diode_cell]
    set index 0
    while {[$block findInst $::macro_diode_prefix$index] ne "NULL"} {
        incr index
    }
    set inst [odb::dbInst_create $block $master $::macro_diode_prefix$index]
    $inst setOrient $orient
    $inst setLocation $at $row_y
    $inst setPlacementStatus FIRM
    if {$net ne ""} {
        [$inst findITerm A] connect $net
    }
    take_site $row_y $at [expr {$at + [$master getWidth]}]
    return [list $cost $inst]
}

# A diode of this file is free when no SRAM pin lies on its net: a spare,
# or one that a repair left on the driver's side of a net that it split.
proc free_diodes {} {
    set masters [macro_diode_masters]
    set free {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $::macro_diode_prefix* [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm A] getNet]
        set used 0
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {[[[$iterm getInst] getMaster] getName] in $masters} {
                    set used 1
                    break
                }
            }
        }
        if {!$used} {
            lappend free $inst
        }
    }
    return $free
}

# The nearest free diode within reach of X Y, taken from the free list,
# or NULL.
proc take_free_diode {x y} {
    set reach [expr {round($::diode_reach_um * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set best NULL
    set best_distance ""
    foreach inst $::diode_free {
        lassign [inst_centre $inst] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance <= $reach && ($best_distance eq "" || $distance < $best_distance)} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best ne "NULL"} {
        set index [lsearch -exact $::diode_free $best]
        set ::diode_free [lreplace $::diode_free $index $index]
    }
    return $best
}

proc join_diode {inst net} {
    set pin [$inst findITerm A]
    if {[$pin getNet] ne "NULL"} {
        $pin disconnect
    }
    $pin connect $net
}

# ------------------------------------------------------------------------------
# Diodes
# ------------------------------------------------------------------------------

# With RESERVE set, before the clock tree is built, the SRAMs' clock pins
# get a spare diode beside them, unjoined, which a later call joins to the
# pin's leaf net. Otherwise a pin or gate without a diode takes the
# nearest free one in reach before a new one is placed, and spares left
# unjoined are removed. The counts go to REPORT.
set ::macro_clock_pins {A_CLK B_CLK}

proc macro_diodes {report {reserve 0}} {
    set block [ord::get_db_block]
    set masters [macro_diode_masters]
    build_site_map
    set ::diode_free [expr {$reserve ? {} : [free_diodes]}]
    set spares 0
    set joined 0
    set inputs 0
    set gates 0
    set kept 0
    set unplaced 0
    set worst 0
    foreach macro [$block getInsts] {
        if {[[$macro getMaster] getName] ni $masters} {
            continue
        }
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            set direction [[$iterm getMTerm] getIoType]
            if {$direction eq "INPUT"} {
                lassign [iterm_centre $iterm] x y
                set clock [expr {[[$iterm getMTerm] getName] in $::macro_clock_pins}]
                if {$clock && $reserve} {
                    add_macro_diode "" [list rows_beside_macro $macro $y] $x $y
                    incr spares
                    continue
                }
                if {[diode_near $net $x $y]} {
                    incr kept
                    continue
                }
                set free [take_free_diode $x $y]
                if {$free ne "NULL"} {
                    join_diode $free $net
                    incr joined
                    continue
                }
                set cost [lindex [add_macro_diode $net [list rows_beside_macro $macro $y] $x $y] 0]
                set worst [expr {max($worst, $cost)}]
                incr inputs
            } elseif {$direction eq "OUTPUT"} {
                foreach sink [$net getITerms] {
                    set inst [$sink getInst]
                    set name [[$inst getMaster] getName]
                    if {$name eq $::macro_diode_cell || $name in $masters
                        || [[$sink getMTerm] getIoType] ne "INPUT"} {
                        continue
                    }
                    # a gate that is not placed yet takes its diode in a later call
                    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
                        incr unplaced
                        continue
                    }
                    lassign [inst_centre $inst] x y
                    if {[diode_near $net $x $y]} {
                        incr kept
                        continue
                    }
                    set free [take_free_diode $x $y]
                    if {$free ne "NULL"} {
                        join_diode $free $net
                        incr joined
                        continue
                    }
                    set cost [lindex [add_macro_diode $net [list rows_around [[$inst getBBox] yMin]] $x $y] 0]
                    set worst [expr {max($worst, $cost)}]
                    incr gates
                }
            }
        }
    }
    set removed 0
    foreach inst $::diode_free {
        if {[[$inst findITerm A] getNet] eq "NULL"} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    set file [open $report w]
    puts $file "macro_input_diodes   $inputs"
    puts $file "macro_gate_diodes    $gates"
    puts $file "macro_diodes_kept    $kept"
    puts $file "spares_placed        $spares"
    puts $file "free_diodes_joined   $joined"
    puts $file "spares_removed       $removed"
    puts $file "gates_not_placed     $unplaced"
    puts $file [format "worst_distance_um    %.2f" [expr {$worst / 1000.0}]]
    close $file
    puts [format "macro diodes: %d at SRAM inputs, %d at gates that SRAMs drive, %d kept, %d spares placed, %d free diodes joined, %d spares removed, %d gates not placed yet, farthest %.2f um" \
        $inputs $gates $kept $spares $joined $removed $unplaced [expr {$worst / 1000.0}]]
}

# Every SRAM signal input and every gate that an SRAM drives has a diode
# on its net within reach. Stops the stage otherwise.
proc check_macro_diodes {} {
    set block [ord::get_db_block]
    set masters [macro_diode_masters]
    set missing 0
    foreach macro [$block getInsts] {
        if {[[$macro getMaster] getName] ni $masters} {
            continue
        }
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            set direction [[$iterm getMTerm] getIoType]
            if {$direction eq "INPUT"} {
                lassign [iterm_centre $iterm] x y
                if {![diode_near $net $x $y]} {
                    puts "macro diodes: no diode in reach of [$macro getName]/[[$iterm getMTerm] getName]"
                    incr missing
                }
            } elseif {$direction eq "OUTPUT"} {
                foreach sink [$net getITerms] {
                    set inst [$sink getInst]
                    set name [[$inst getMaster] getName]
                    if {$name eq $::macro_diode_cell || $name in $masters
                        || [[$sink getMTerm] getIoType] ne "INPUT"} {
                        continue
                    }
                    lassign [inst_centre $inst] x y
                    if {![diode_near $net $x $y]} {
                        puts "macro diodes: no diode in reach of [$inst getName]/[[$sink getMTerm] getName]"
                        incr missing
                    }
                }
            }
        }
    }
    if {$missing > 0} {
        utl::error FLW 91 "$missing SRAM pins or gates without a diode in reach"
    }
}
