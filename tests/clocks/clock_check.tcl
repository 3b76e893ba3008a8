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

set constraint_dir [file normalize [file dirname [info script]]/../../constraints]
set mode_files {
    func  func.sdc
    shift shift.sdc
}
if {![dict exists $mode_files $mode]} {
    utl::error FLW 173 "unknown mode $mode"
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
set ::env(FLOW_SDC) [list $constraint_dir/[dict get $mode_files $mode] $constraint_dir/caulk_zf.sdc]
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
    dict for {pin corners} [dict get $arrivals $clock] {
        lappend times [expr {[dict get $corners $corner] * 1e9}]
    }
    set minimum [format %.3f [tcl::mathfunc::min {*}$times]]
    set maximum [format %.3f [tcl::mathfunc::max {*}$times]]
    set mean    [format %.3f [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
    set skew    [format %.3f [expr {$maximum - $minimum}]]

    dict set latest_insertion $clock $maximum
    set limit           [dict get $corner_limits $corner]
    set skew_limit      [format %.3f [expr {[dict get $limit skew] * $scale}]]
    set insertion_limit [format %.3f [expr {[dict get $limit insertion] * $scale}]]
    set ok [expr {$skew <= $skew_limit && $maximum <= $insertion_limit}]
    if {!$ok} {
        incr misses
    }

    puts [format "clock_check %-7s %-4s %-5s sinks %5d insertion %s %s %s skew %s limit skew %s insertion %s %s" \
        $clock $corner $mode [llength $times] $minimum $mean $maximum $skew \
        $skew_limit $insertion_limit [expr {$ok ? "ok" : "MISS"}]]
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
