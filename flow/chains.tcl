# ==============================================================================
# chains.tcl : sixteen scan chains stitched by location
# ==============================================================================

# Sourced by the global placement stage once every flip-flop has a place.
# Chain 0 holds the cfg_clk flip-flops. Chains 1 to 15 split the clk
# flip-flops into bands of equal count along y, and each runs east along
# the lower half of its band and back west along the upper half, so both
# ends lie near the scan pins on the west edge.

set block [ord::get_db_block]
set chain_count 16

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_cells_of {clock} {
    set names {}
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            lappend names [$inst getName]
        }
    }
    return [lsort -unique $names]
}

# ------------------------------------------------------------------------------
# Domains
# ------------------------------------------------------------------------------

set cfg_cells [scan_cells_of cfg_clk]
set clk_cells [scan_cells_of clk]
set domain [dict create]
foreach name $cfg_cells { dict set domain $name cfg_clk }
foreach name $clk_cells {
    if {[dict exists $domain $name]} {
        utl::error FLW 30 "$name is clocked by both clocks"
    }
    dict set domain $name clk
}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]
        && ![dict exists $domain [$inst getName]]} {
        utl::error FLW 31 "[$inst getName] is clocked by neither clock"
    }
}

# ------------------------------------------------------------------------------
# Order by location
# ------------------------------------------------------------------------------

set located {}
foreach name $clk_cells {
    lassign [inst_centre [$block findInst $name]] x y
    lappend located [list $name $x $y]
}
set located [lsort -integer -index 2 $located]

set chains [list [lsort -dictionary $cfg_cells]]
set bands [expr {$chain_count - 1}]
set total [llength $located]
for {set band 0} {$band < $bands} {incr band} {
    set first [expr {$band * $total / $bands}]
    set last  [expr {($band + 1) * $total / $bands - 1}]
    set members [lrange $located $first $last]
    set half [expr {[llength $members] / 2}]
    set outward [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]]
    set inward  [lsort -integer -decreasing -index 1 [lrange $members $half end]]
    set order {}
    foreach member [concat $outward $inward] {
        lappend order [lindex $member 0]
    }
    lappend chains $order
}

# ------------------------------------------------------------------------------
# Synchronizer stages
# ------------------------------------------------------------------------------

# A first stage takes a constant, a port or the other clock's flip-flop and
# feeds only the D pin of its second stage. The second stage is moved right
# behind it, so that no chain ends on a first stage and the first stage
# feeds no other flip-flop.
# An inverter or buffer ahead of D (a first stage that resets to 1) is
# passed through.
proc driver_kind {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return none
    }
    if {[llength [$net getBTerms]] > 0} {
        return port
    }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
            continue
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_tie* $master]} {
            return constant
        }
        if {[regexp {^sg13g2_(inv|buf)_} $master]} {
            return [driver_kind [$inst findITerm A]]
        }
        return $inst
    }
    return none
}

set followers [dict create]
foreach name [dict keys $domain] {
    set inst [$block findInst $name]
    set q [[$inst findITerm Q] getNet]
    if {$q eq "NULL" || [llength [$q getBTerms]] > 0} {
        continue
    }
    set loads {}
    foreach load [$q getITerms] {
        if {[$load isInputSignal]} {
            lappend loads $load
        }
    }
    if {[llength $loads] != 1} {
        continue
    }
    set load [lindex $loads 0]
    set next [[$load getInst] getName]
    if {[[$load getMTerm] getName] ne "D" || ![dict exists $domain $next]
        || [dict get $domain $next] ne [dict get $domain $name]} {
        continue
    }
    set source [driver_kind [$inst findITerm D]]
    if {$source in {port constant}
        || ($source ne "none" && [dict exists $domain [$source getName]]
            && [dict get $domain [$source getName]] ne [dict get $domain $name])} {
        dict set followers $name $next
    }
}

puts "scan chains: [dict size $followers] synchronizer first stages kept before their second stage"
dict for {first second} $followers {
    set moved {}
    foreach order $chains {
        lappend moved [lsearch -all -inline -exact -not $order $second]
    }
    set chains {}
    foreach order $moved {
        set at [lsearch -exact $order $first]
        if {$at >= 0} {
            set order [linsert $order [expr {$at + 1}] $second]
        }
        lappend chains $order
    }
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

proc output_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName].scan_q"]
        $q connect $net
    }
    return $net
}

set report [open $pnr_dir/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [lindex $chains $chain]
    set last [lindex $order end]
    if {[dict exists $followers $last]} {
        utl::error FLW 32 "chain $chain ends on the first stage $last"
    }

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach name $order {
        set inst [$block findInst $name]
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst]
    }

    # the RTL ties scan_out low until the chain is stitched
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    if {$tied ne "NULL"} {
        foreach iterm [$tied getITerms] {
            set inst [$iterm getInst]
            if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
                odb::dbInst_destroy $inst
            }
        }
        if {[llength [$tied getITerms]] == 0} {
            odb::dbNet_destroy $tied
        }
    }
    $port connect $previous

    puts $report "chain $chain [dict get $domain [lindex $order 0]] [llength $order]"
    foreach name $order {
        puts $report "  $name"
    }
    puts "scan chain $chain: [llength $order] flip-flops on [dict get $domain [lindex $order 0]]"
}
close $report
