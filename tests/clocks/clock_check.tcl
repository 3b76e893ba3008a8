# ==============================================================================
# clock_check.tcl : clock skew and insertion delay, one corner
# ==============================================================================

# ------------------------------------------------------------------------------
# Limits (ns)
# ------------------------------------------------------------------------------

# The budgets are derived in the Caulk-ZF specification, section 9.2.
# Skew is the spread of the arrivals over every register and SRAM clock
# pin, insertion the latest arrival. At the ports, the worst setup and
# hold slack of every data port timed against the clock must cover the
# share of the insertion that the chip's tree cannot balance.
set limits {
    clk {
        slow {skew 0.39 insertion 3.85}
        typ  {skew 0.25 insertion 2.40}
        fast {skew 0.17 insertion 1.65}
    }
    cfg_clk {
        slow {skew 0.10 insertion 1.00}
        typ  {skew 0.10 insertion 0.70}
        fast {skew 0.10 insertion 0.50}
    }
}
set port_share 0.15

# The 150 MHz grade (CLOCK_BUDGETS=150) has clk budgets of its own. Its
# register paths are closed to an ideal margin of the global skew plus
# 0.10 ns (0.45 ns at slow), so that skew is taken over the register clock
# pins alone. Each SRAM read keeps 0.70 ns of ideal margin at 6.66 ns, less
# the 0.10 ns reserve, and is held locally, between the macro's B_CLK and
# its own rd_q registers.
set grade_limits {
    slow {skew 0.35 read_skew 0.60 insertion 3.20}
    typ  {skew 0.22 read_skew 0.38 insertion 2.05}
    fast {skew 0.15 read_skew 0.25 insertion 1.40}
}

# The compact derivative (CLOCK_BUDGETS=compact) has clk budgets of its
# own, derived by the rule of section 9.2 from its own clock diagnosis
# (section 12.8). Its register paths are repaired to a 0.55 ns ideal
# margin at placement, so the smallest margin, and with it the skew
# budget, is larger than 1.0's.
set compact_limits {
    slow {skew 0.63 insertion 3.85}
    typ  {skew 0.39 insertion 2.40}
    fast {skew 0.26 insertion 1.65}
}

set budgets ""
if {[info exists ::env(CLOCK_BUDGETS)]} {
    set budgets $::env(CLOCK_BUDGETS)
}
if {$budgets ni {"" 150 compact}} {
    utl::error FLW 180 "CLOCK_BUDGETS $budgets is neither empty, 150 nor compact"
}
set grade [expr {$budgets eq "150" ? "150" : ""}]
if {$budgets eq "150"} {
    dict set limits clk $grade_limits
} elseif {$budgets eq "compact"} {
    dict set limits clk $compact_limits
}

# CLOCK_LIMIT_SCALE only tightens the limits, to show that the check fails.
set scale 1.0
if {[info exists ::env(CLOCK_LIMIT_SCALE)]} {
    set scale $::env(CLOCK_LIMIT_SCALE)
}
if {![string is double -strict $scale] || $scale <= 0 || $scale > 1} {
    utl::error FLW 170 "CLOCK_LIMIT_SCALE $scale is not in (0, 1]"
}

# ------------------------------------------------------------------------------
# Session inputs
# ------------------------------------------------------------------------------

set database $::env(CLOCK_DB)
set spef     $::env(CLOCK_SPEF)
set corner   $::env(CLOCK_CORNER)
set mode     $::env(CLOCK_MODE)

foreach file [list $database $spef] {
    if {![file isfile $file]} {
        utl::error FLW 171 "$file is missing"
    }
}

source [file dirname [info script]]/../../flow/common.tcl

# The grade file stands between the mode file and caulk_zf.sdc. A
# GRADE_SDC left in the environment is ignored at 137 MHz, so that the
# released levels are checked against their own constraints.
if {$grade eq ""} {
    unset -nocomplain ::env(GRADE_SDC)
} else {
    set grade_sdc [file normalize $constraint_files/grade_$grade.sdc]
    if {![info exists ::env(GRADE_SDC)] || $::env(GRADE_SDC) eq ""} {
        set ::env(GRADE_SDC) $grade_sdc
    } elseif {[file normalize $::env(GRADE_SDC)] ne $grade_sdc} {
        utl::error FLW 181 "GRADE_SDC $::env(GRADE_SDC) is not $grade_sdc"
    }
}
set constraints [mode_constraints $mode]
if {$grade ne "" && $grade_sdc ni $constraints} {
    utl::error FLW 183 "$grade_sdc is not among the constraints of $mode"
}

# ------------------------------------------------------------------------------
# Design and parasitics
# ------------------------------------------------------------------------------

# A single corner per session, so that no other corner mixes into the
# early and late arrivals.
define_corners $corner
foreach library [corner_libraries $corner] {
    read_liberty -corner $corner $library
}
read_db $database
apply_design_settings

utl::teeStringBegin
read_spef -corner $corner $spef
set messages [utl::teeStringEnd]
if {[regexp -line {^.*(WARNING|ERROR).*$} $messages line]} {
    utl::error FLW 174 "$spef: $line"
}

utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial_count]} {
    utl::error FLW 175 "$spef: no parasitic annotation report"
}
if {$partial_count > 0} {
    utl::error FLW 176 "$spef: $partial_count drivers partially unannotated"
}

# Unused macro outputs and tie cells without a load have no wire to
# extract, so only a driver of a loaded net counts as unannotated.
set unannotated {}
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        lappend unannotated $name
        continue
    }
    set net [$pin net]
    if {$net eq "NULL"} {
        continue
    }
    set pins [$net pin_iterator]
    while {[$pins has_next]} {
        if {[[$pins next] is_load]} {
            lappend unannotated $name
            break
        }
    }
    $pins finish
}
puts "clock_check: $unannotated_count unannotated drivers,\
    [llength $unannotated] of them on a loaded net"
if {[llength $unannotated] > 0} {
    utl::error FLW 177 "$spef: [llength $unannotated] loaded nets unannotated,\
        first [lindex $unannotated 0]"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
set ::env(FLOW_SDC) $constraints
read_constraints
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Arrivals at the sinks
# ------------------------------------------------------------------------------

# Arrivals are taken midway between early and late at every register and
# macro clock pin, as in the flow's clock report. Clock gates are no sinks.
set arrivals [::clock_arrival::latencies]

set sink_names {}
dict for {clock pins} $arrivals {
    dict for {pin corners} $pins {
        dict set sink_names [sta::get_full_name $pin] 1
    }
}

# A register or macro clock pin without an arrival would drop out of the
# figures unseen, so it stops the check.
set unclocked {}
foreach pin [all_registers -clock_pins] {
    if {![dict exists $sink_names [get_full_name $pin]]
        && [::clock_arrival::active_edge [lindex [$pin vertices] 0]] ne ""} {
        lappend unclocked [get_full_name $pin]
    }
}
if {[llength $unclocked] > 0} {
    utl::error FLW 178 "[llength $unclocked] clock pins have no clock arrival,\
        first [lindex $unclocked 0]"
}

# ------------------------------------------------------------------------------
# Figures against the limits
# ------------------------------------------------------------------------------

set misses 0
dict for {clock corner_limits} $limits {
    if {![dict exists $arrivals $clock]} {
        utl::error FLW 179 "$clock reaches no sink at $corner in $mode"
    }
    set times {}
    set register_times {}
    dict for {pin corners} [dict get $arrivals $clock] {
        set time [expr {[dict get $corners $corner] * 1e9}]
        lappend times $time
        if {[[[$pin instance] cell] name] ne $sram_cell} {
            lappend register_times $time
        }
    }
    set minimum [format %.3f [tcl::mathfunc::min {*}$times]]
    set maximum [format %.3f [tcl::mathfunc::max {*}$times]]
    set mean    [format %.3f [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
    set skew    [format %.3f [expr {$maximum - $minimum}]]

    dict set latest_insertion $clock $maximum
    set limit           [dict get $corner_limits $corner]
    set skew_limit      [format %.3f [expr {[dict get $limit skew] * $scale}]]
    set insertion_limit [format %.3f [expr {[dict get $limit insertion] * $scale}]]

    # global skew of the grade, registers only
    if {$grade ne "" && $clock eq "clk"} {
        if {[llength $register_times] == 0} {
            utl::error FLW 184 "$clock reaches no register at $corner in $mode"
        }
        set register_minimum [format %.3f [tcl::mathfunc::min {*}$register_times]]
        set register_maximum [format %.3f [tcl::mathfunc::max {*}$register_times]]
        set register_skew    [format %.3f [expr {$register_maximum - $register_minimum}]]
        set ok [expr {$register_skew <= $skew_limit && $maximum <= $insertion_limit}]
        if {!$ok} {
            incr misses
        }
        puts [format "clock_check %-7s %-4s %-5s sinks %5d insertion %s %s %s registers %5d skew %s limit skew %s insertion %s %s" \
            $clock $corner $mode [llength $times] $minimum $mean $maximum [llength $register_times] \
            $register_skew $skew_limit $insertion_limit [expr {$ok ? "ok" : "MISS"}]]
        continue
    }

    set ok [expr {$skew <= $skew_limit && $maximum <= $insertion_limit}]
    if {!$ok} {
        incr misses
    }

    puts [format "clock_check %-7s %-4s %-5s sinks %5d insertion %s %s %s skew %s limit skew %s insertion %s %s" \
        $clock $corner $mode [llength $times] $minimum $mean $maximum $skew \
        $skew_limit $insertion_limit [expr {$ok ? "ok" : "MISS"}]]
}

# ------------------------------------------------------------------------------
# SRAM read skew by bank
# ------------------------------------------------------------------------------

# The read of bank b runs from B_CLK of g_bank[b].sram/sram to its 16 rd_q
# registers, so its skew is the largest difference between the two arrivals.
if {$grade ne ""} {
    set read_limit [format %.3f [expr {[dict get $limits clk $corner read_skew] * $scale}]]
    set read_clocks {}
    set read_registers {}
    dict for {pin corners} [dict get $arrivals clk] {
        set name [sta::get_full_name $pin]
        set time [expr {[dict get $corners $corner] * 1e9}]
        if {[regexp {^g_bank\[(\d+)\]\.sram/sram/B_CLK$} $name -> bank]
            && [[[$pin instance] cell] name] eq $sram_cell} {
            dict set read_clocks $bank $time
        } elseif {[regexp {^g_bank\[(\d+)\]\.bank_ctrl/rd_q\[(\d+)\]\$_\w+_/[^/]+$} $name -> bank bit]} {
            dict set read_registers $bank $bit $time
        }
    }

    set banks 8
    set word_bits {}
    for {set bit 0} {$bit < 16} {incr bit} {
        lappend word_bits $bit
    }
    for {set bank 0} {$bank < $banks} {incr bank} {
        if {![dict exists $read_clocks $bank]} {
            utl::error FLW 185 "bank $bank has no B_CLK arrival at $corner in $mode"
        }
        if {![dict exists $read_registers $bank]} {
            utl::error FLW 187 "bank $bank has no rd_q register on clk at $corner in $mode"
        }
        set bits [dict get $read_registers $bank]
        if {[lsort -integer [dict keys $bits]] ne $word_bits} {
            utl::error FLW 188 "bank $bank has rd_q bits [lsort -integer [dict keys $bits]] on clk, not 0 to 15"
        }

        set sram_time [dict get $read_clocks $bank]
        set worst_skew -1
        dict for {bit time} $bits {
            set skew [expr {abs($time - $sram_time)}]
            if {$skew > $worst_skew} {
                set worst_skew $skew
                set worst_bit  $bit
            }
        }
        set times [dict values $bits]
        set read_skew [format %.3f $worst_skew]
        set ok [expr {$read_skew <= $read_limit}]
        if {!$ok} {
            incr misses
        }
        puts [format "clock_check %-7s %-4s %-5s bank %d B_CLK %.3f rd_q %2d arrival %.3f %.3f read skew %s at rd_q\[%d\] limit %s %s" \
            clk $corner $mode $bank $sram_time [llength $times] [tcl::mathfunc::min {*}$times] \
            [tcl::mathfunc::max {*}$times] $read_skew $worst_bit $read_limit [expr {$ok ? "ok" : "MISS"}]]
    }
}

# ------------------------------------------------------------------------------
# Port margins against the chip's residual
# ------------------------------------------------------------------------------

# The worst setup and hold slack of the paths from the data inputs and to
# the outputs, by the clock that captures or launches them, against the
# share of that clock's latest insertion that the chip cannot balance.
set data_inputs {}
foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] ni {clk cfg_clk}} {
        lappend data_inputs $port
    }
}
set port_paths [dict create]
foreach side {max min} {
    foreach direction {from to} {
        set objects [expr {$direction eq "from" ? $data_inputs : [all_outputs]}]
        set paths [find_timing_paths -$direction $objects -path_delay $side \
            -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack]
        foreach path $paths {
            set clock [get_property $path endpoint_clock]
            if {$clock eq "" || $clock eq "NULL"} {
                continue
            }
            set name [get_name $clock]
            set slack [get_property $path slack]
            set key [list $name $side]
            if {![dict exists $port_paths $key] || $slack < [lindex [dict get $port_paths $key] 0]} {
                set point [expr {$direction eq "from" ? [get_property $path startpoint] : [get_property $path endpoint]}]
                dict set port_paths $key [list $slack [get_full_name $point]]
            }
        }
    }
}

dict for {clock corner_limits} $limits {
    set latest [dict get $latest_insertion $clock]
    set need [format %.3f [expr {$port_share * $latest / $scale}]]
    foreach side {max min} {
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        if {![dict exists $port_paths [list $clock $side]]} {
            utl::error FLW 186 "no $check path at a data port of $clock at $corner in $mode"
        }
        lassign [dict get $port_paths [list $clock $side]] slack point
        set ok [expr {$slack >= $need}]
        if {!$ok} {
            incr misses
        }
        puts [format "clock_check %-7s %-4s %-5s ports %-5s slack %.3f at %s need %s %s" \
            $clock $corner $mode $check $slack $point $need [expr {$ok ? "ok" : "MISS"}]]
    }
}

if {$misses > 0} {
    exit 1
}
