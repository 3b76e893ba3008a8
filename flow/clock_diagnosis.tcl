# ==============================================================================
# clock_diagnosis.tcl : where the clk tree's insertion and skew come from,
# one corner
# ==============================================================================

# Reads a placed or routed database with its parasitics at one corner in
# the functional mode and writes:
#   - the arrival at the output of each trunk, split, pair and tap buffer,
#   - the arrival at the sinks by kind and zone (SRAM clock pins, slice
#     registers, registers behind a clock gate, other registers),
#   - the earliest and latest sinks,
#   - the worst setup (slow) or hold (fast) path of each path kind with the
#     launch and capture arrivals, the skew term and the slack that the
#     path would have with an ideal clock ("other" where the clock pin is
#     on cfg_clk, "port" at a port).
# Arrivals are midway between early and late, as the port budgets take them.
#
# Inputs (environment): DIAG_DB, DIAG_SPEF, DIAG_CORNER (slow, typ or
# fast), DIAG_REPORT.

foreach name {DIAG_DB DIAG_SPEF DIAG_CORNER DIAG_REPORT} {
    if {![info exists ::env($name)]} {
        utl::error FLW 190 "$name is not set"
    }
}
set database $::env(DIAG_DB)
set spef     $::env(DIAG_SPEF)
set corner   $::env(DIAG_CORNER)
set report   $::env(DIAG_REPORT)
foreach file [list $database $spef] {
    if {![file isfile $file]} {
        utl::error FLW 191 "$file is missing"
    }
}
set ::env(PNR_DIR) [file dirname $database]
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/clock_tree.tcl

define_corners $corner
foreach library [corner_libraries $corner] {
    read_liberty -corner $corner $library
}
read_db $database
apply_design_settings
read_spef -corner $corner $spef

set ::clock_tree_built 1
set ::env(FLOW_SDC) [mode_constraints func]
read_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   [open $report w]

proc line {text} {
    puts $::out $text
    puts $text
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

# ------------------------------------------------------------------------------
# Zones along x, from the bank columns as in the clock tree stage
# ------------------------------------------------------------------------------

set spans [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^g_bank\[(\d+)\]} [plain [$inst getName]] -> bank]
        && $bank % 2 == 0} {
        set box [$inst getBBox]
        dict set spans [expr {$bank / 2}] [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    }
}
if {[dict size $spans] != 4} {
    utl::error FLW 193 "found [dict size $spans] bank columns, 4 expected"
}
set west_split   [expr {([lindex [dict get $spans 0] 1] + [lindex [dict get $spans 1] 0]) / 2}]
set centre_left  [lindex [dict get $spans 1] 1]
set centre_right [lindex [dict get $spans 2] 0]
set east_split   [expr {([lindex [dict get $spans 2] 1] + [lindex [dict get $spans 3] 0]) / 2}]
set west_edge    [lindex [dict get $spans 0] 0]

proc zone_at {x} {
    if {$x < $::west_edge}    { return west }
    if {$x < $::west_split}   { return column_0 }
    if {$x < $::centre_left}  { return column_1 }
    if {$x < $::centre_right} { return centre }
    if {$x < $::east_split}   { return column_2 }
    return column_3
}

proc inst_x {inst} {
    set box [$inst getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

set arrivals [::clock_arrival::latencies]
if {![dict exists $arrivals clk]} {
    utl::error FLW 194 "clk reaches no sink"
}
set sink_time [dict create]
dict for {pin corners} [dict get $arrivals clk] {
    dict set sink_time [sta::get_full_name $pin] [expr {[dict get $corners $corner] * 1e9}]
}

proc pin_arrival {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        return ""
    }
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times clk $::corner]} {
        return ""
    }
    return [expr {[dict get $times clk $::corner] * 1e9}]
}

line "clock diagnosis of $database at $corner, functional mode (ns)"

# ------------------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------------------

line "\ntrunk: arrival at each buffer's output"
line [format "%-24s %8s %8s %9s" buffer x_um y_um arrival]
set trunk {}
foreach inst [$block getInsts] {
    if {[regexp {^clk_(trunk|split|pair|tap)_} [$inst getName]]} {
        lassign [$inst getLocation] x y
        lappend trunk [list [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
}
if {[llength $trunk] == 0} {
    utl::error FLW 195 "no trunk buffer found"
}
foreach entry [lsort -real -index 1 $trunk] {
    lassign $entry name x y
    set time [pin_arrival $name/X]
    if {$time eq ""} {
        utl::error FLW 196 "$name/X has no clk arrival"
    }
    line [format "%-24s %8.1f %8.1f %9.3f" $name $x $y $time]
}

# ------------------------------------------------------------------------------
# Sinks by kind and zone
# ------------------------------------------------------------------------------

set gated [dict create]
foreach inst [$block getInsts] {
    if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
        foreach name [clock_sinks_below [[$inst findITerm GCLK] getNet]] {
            dict set gated $name 1
        }
    }
}

set groups [dict create]
dict for {pin corners} [dict get $arrivals clk] {
    set name [sta::get_full_name $pin]
    set time [dict get $sink_time $name]
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL"} {
        utl::error FLW 197 "no instance for sink $name"
    }
    set zone [zone_at [inst_x $inst]]
    set iname [plain [$inst getName]]
    if {[[$inst getMaster] isBlock]} {
        set kind sram
    } elseif {[regexp {^g_bank\[\d+\]\.bank_ctrl/} $iname] && [$inst getPlacementStatus] eq "FIRM"} {
        set kind slice
    } elseif {[dict exists $gated $name]} {
        set kind gated
    } else {
        set kind other
    }
    dict lappend groups [list $kind $zone] $time
    dict lappend groups [list $kind all] $time
    dict lappend groups [list all $zone] $time
    dict lappend groups [list all all] $time
}

line "\nsinks by kind and zone: arrival"
line [format "%-6s %-9s %6s %8s %8s %8s %8s" kind zone count minimum mean maximum spread]
foreach key [lsort [dict keys $groups]] {
    lassign $key kind zone
    set values [dict get $groups $key]
    set minimum [tcl::mathfunc::min {*}$values]
    set maximum [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    line [format "%-6s %-9s %6d %8.3f %8.3f %8.3f %8.3f" $kind $zone [llength $values] \
        $minimum $mean $maximum [expr {$maximum - $minimum}]]
}

set ordered {}
dict for {name time} $sink_time {
    lappend ordered [list $name $time]
}
set ordered [lsort -real -index 1 $ordered]
line "\nearliest sinks"
foreach entry [lrange $ordered 0 9] {
    line [format "%9.3f  %s" [lindex $entry 1] [lindex $entry 0]]
}
line "\nlatest sinks"
foreach entry [lrange $ordered end-9 end] {
    line [format "%9.3f  %s" [lindex $entry 1] [lindex $entry 0]]
}

# ------------------------------------------------------------------------------
# Worst path of each kind
# ------------------------------------------------------------------------------

# The capture clock pin of an endpoint: the register's clock pin, or the
# SRAM port's clock pin (A_ for the write port, B_ for the read port).
proc clock_pin_of {pin} {
    set inst [$pin instance]
    set name [sta::get_full_name $inst]
    if {[[$inst cell] name] eq $::sram_cell} {
        set port [lindex [split [sta::get_full_name $pin] /] end]
        return $name/[string index $port 0]_CLK
    }
    foreach candidate {CLK GATE} {
        if {[sta::find_pin $name/$candidate] ne "NULL"} {
            return $name/$candidate
        }
    }
    return ""
}

set side [expr {$corner eq "fast" ? "min" : "max"}]
set macro_cells [get_cells -hierarchical -filter "ref_name == $sram_cell"]
set macro_inputs [get_pins -of_objects $macro_cells -filter "direction == input"]
set macro_clocks [get_pins -of_objects $macro_cells -filter "name =~ *_CLK"]
set data_inputs {}
foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] ni {clk cfg_clk}} {
        lappend data_inputs $port
    }
}

set kinds [list \
    sram_to_register [list -from $macro_clocks] \
    register_to_sram [list -to $macro_inputs] \
    input_to_register [list -from $data_inputs] \
    register_to_output [list -to [all_outputs]] \
    register_to_register [list -from [all_registers -clock_pins] -to [all_registers -data_pins]]]

line "\nworst $side path of each kind, with the arrivals at its launch and capture clock pins"
line [format "%-21s %8s %8s %8s %8s %8s  %s" kind slack launch capture skew ideal "start -> end"]
foreach {kind arguments} $kinds {
    set paths [find_timing_paths {*}$arguments -path_delay $side -group_path_count 2000 \
        -endpoint_path_count 1 -sort_by_slack]
    set best ""
    foreach path $paths {
        set start [get_property $path startpoint]
        set end   [get_property $path endpoint]
        if {$kind eq "register_to_register"
            && ([[[$start instance] cell] name] eq $sram_cell || [[[$end instance] cell] name] eq $sram_cell)} {
            continue
        }
        set best $path
        break
    }
    if {$best eq ""} {
        line [format "%-21s no path" $kind]
        continue
    }
    set slack [get_property $best slack]
    set start [get_property $best startpoint]
    set end   [get_property $best endpoint]
    set launch_pin [expr {[$start is_top_level_port] ? "" : [clock_pin_of $start]}]
    set capture_pin [expr {[$end is_top_level_port] ? "" : [clock_pin_of $end]}]
    set launch  [expr {$launch_pin eq "" ? "" : [pin_arrival $launch_pin]}]
    set capture [expr {$capture_pin eq "" ? "" : [pin_arrival $capture_pin]}]
    if {$launch ne "" && $capture ne ""} {
        set skew [expr {$capture - $launch}]
        # setup gains from a late capture, hold loses from it
        set ideal [expr {$side eq "max" ? $slack - $skew : $slack + $skew}]
        line [format "%-21s %8.3f %8.3f %8.3f %8.3f %8.3f  %s -> %s" $kind $slack $launch $capture \
            $skew $ideal [sta::get_full_name $start] [sta::get_full_name $end]]
    } else {
        line [format "%-21s %8.3f %8s %8s %8s %8s  %s -> %s" $kind $slack \
            [expr {$launch_pin eq "" ? "port" : ($launch eq "" ? "other" : [format %.3f $launch])}] \
            [expr {$capture_pin eq "" ? "port" : ($capture eq "" ? "other" : [format %.3f $capture])}] - - \
            [sta::get_full_name $start] [sta::get_full_name $end]]
    }
}

close $out
