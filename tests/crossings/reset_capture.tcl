# ==============================================================================
# reset_capture.tcl : capture points of resets across the two domains
# ==============================================================================

# A register of one clock that the other domain's reset pin clears falls
# asynchronously to its own clock. Its output may be taken as data by one
# register only, so that its fall is decided once. The reset pins reach
# data inputs nowhere directly. Run in functional mode: scan data and
# scan enable pins are not data inputs.

set db_file      $::env(RESET_DB)
set report_file  $::env(RESET_REPORT)
set max_captures 1

set domains {rst_n clk cfg_rst_n cfg_clk}

read_db $db_file
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Cell pins
# ------------------------------------------------------------------------------

set data_pins  {D GATE}
set scan_pins  {SCD SCE}
set clear_pins {RESET_B SET_B}

proc is_signal {iterm} {
    set type [[$iterm getMTerm] getSigType]
    expr {$type ne "POWER" && $type ne "GROUND"}
}

proc is_register {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 1
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getName] in {CLK GATE}} {
            return 1
        }
    }
    return 0
}

proc inputs {inst} {
    set result {}
    foreach iterm [$inst getITerms] {
        if {[is_signal $iterm] && [$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend result $iterm
        }
    }
    return $result
}

proc outputs {inst} {
    set result {}
    foreach iterm [$inst getITerms] {
        if {[is_signal $iterm] && [$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend result $iterm
        }
    }
    return $result
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# ------------------------------------------------------------------------------
# Tracing
# ------------------------------------------------------------------------------

# backward through buffers and inverters to a port, else ""
proc source_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set iterm [driver $net]
        if {$iterm eq ""} {
            return ""
        }
        set inst [$iterm getInst]
        set ins [inputs $inst]
        if {[is_register $inst] || [llength $ins] != 1} {
            return ""
        }
        set net [[lindex $ins 0] getNet]
    }
    return ""
}

# backward through buffers, inverters and clock gates to a clock port
proc clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set iterm [driver $net]
        if {$iterm eq ""} {
            return ""
        }
        set inst [$iterm getInst]
        set next ""
        foreach input [inputs $inst] {
            if {[[$input getMTerm] getName] eq "CLK" || [llength [inputs $inst]] == 1} {
                set next [$input getNet]
            }
        }
        if {$next eq ""} {
            return ""
        }
        set net $next
    }
    return ""
}

# forward through logic to register and macro inputs, as {instance pin}
proc endpoints {nets} {
    set seen [dict create]
    set found {}
    while {[llength $nets] > 0} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![is_signal $iterm]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_register $inst]} {
                lappend found [list $inst [[$iterm getMTerm] getName]]
            } else {
                foreach output [outputs $inst] {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $found
}

# ------------------------------------------------------------------------------
# Registers that a reset pin clears
# ------------------------------------------------------------------------------

set report [open $report_file w]
set failures 0

set cleared [dict create]
foreach inst [$block getInsts] {
    if {![is_register $inst] || [[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [inputs $inst] {
        if {[[$iterm getMTerm] getName] ni $clear_pins} {
            continue
        }
        set port [source_port [$iterm getNet]]
        if {$port eq ""} {
            continue
        }
        set clock ""
        set clock_iterm [$inst findITerm CLK]
        if {$clock_iterm ne "NULL" && [$clock_iterm getNet] ne "NULL"} {
            set clock [clock_port [$clock_iterm getNet]]
        }
        dict lappend cleared $port [list $inst $clock]
    }
}

# ------------------------------------------------------------------------------
# Across the domains
# ------------------------------------------------------------------------------

foreach {reset own_clock} $domains {
    if {![dict exists $cleared $reset]} {
        puts $report "reset_capture FAIL $reset clears no register"
        incr failures
        continue
    }
    set chain {}
    foreach entry [dict get $cleared $reset] {
        lassign $entry inst clock
        if {$clock eq ""} {
            puts $report "reset_capture FAIL [$inst getName] has no clock from a port"
            incr failures
        } elseif {$clock ne $own_clock} {
            lappend chain $inst
        }
    }
    puts $report "reset_capture $reset clears [llength [dict get $cleared $reset]] registers, [llength $chain] on the other clock"

    # the chain's last stages and where their outputs are taken
    set names [lmap inst $chain {$inst getName}]
    set nets {}
    foreach inst $chain {
        foreach output [outputs $inst] {
            lappend nets [$output getNet]
        }
    }
    set captures [dict create]
    foreach endpoint [endpoints $nets] {
        lassign $endpoint inst pin
        if {[$inst getName] in $names || $pin in $scan_pins || $pin in $clear_pins} {
            continue
        }
        dict set captures [$inst getName] $pin
    }
    foreach name [lsort [dict keys $captures]] {
        puts $report "reset_capture $reset capture [dict get $captures $name] of $name"
    }
    set count [dict size $captures]
    if {[llength $chain] > 0 && $count > $max_captures} {
        puts $report "reset_capture FAIL $reset: the fall of [join $names {, }] is taken by $count registers (at most $max_captures)"
        incr failures
    } else {
        puts $report "reset_capture ok $reset: $count capture points (at most $max_captures)"
    }

    # the pin itself as data
    set direct {}
    foreach endpoint [endpoints [list [[$block findBTerm $reset] getNet]]] {
        lassign $endpoint inst pin
        if {$pin in $data_pins} {
            lappend direct "$pin of [$inst getName]"
        }
    }
    if {[llength $direct] > 0} {
        puts $report "reset_capture FAIL $reset reaches data pins: [join $direct {, }]"
        incr failures
    } else {
        puts $report "reset_capture ok $reset reaches no data pin"
    }
}

close $report
set handle [open $report_file]
puts -nonewline [read $handle]
close $handle

if {$failures > 0} {
    puts "reset_capture: FAIL, $failures items"
    exit 1
}
puts "reset_capture: PASS"
