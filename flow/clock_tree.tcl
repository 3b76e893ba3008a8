# ==============================================================================
# clock_tree.tcl : clock tree walks shared by tree and reports
# ==============================================================================

# sink pins below a clock net, through buffers, inverters and clock gates
proc clock_sinks_below {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [[$inst getMaster] getName]]} {
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                    lappend found {*}[clock_sinks_below [$other getNet]]
                }
            }
        } else {
            lappend found [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
    return $found
}

# {name {corner seconds}} at every register and macro clock pin
proc clock_arrivals {clock} {
    set arrivals [::clock_arrival::latencies]
    set by_name [dict create]
    if {[dict exists $arrivals $clock]} {
        dict for {pin corners} [dict get $arrivals $clock] {
            dict set by_name [sta::get_full_name $pin] $corners
        }
    }
    return $by_name
}

# {corner {count mean spread}} of the given sink pins
proc clock_group_figures {by_name sinks} {
    set times {}
    foreach name $sinks {
        if {[dict exists $by_name $name]} {
            dict for {corner time} [dict get $by_name $name] {
                dict lappend times $corner $time
            }
        }
    }
    set figures {}
    dict for {corner values} $times {
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
        dict set figures $corner [list [llength $values] $mean $spread]
    }
    return $figures
}
