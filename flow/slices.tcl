# ==============================================================================
# slices.tcl : bank registers as bit slices before the pins
# ==============================================================================

source [file dirname [info script]]/common.tcl

read_db $pnr_dir/2_3_pdn.odb

set block      [ord::get_db_block]
set row_height 3.78
set site_width 0.48

# The floorplan leaves two free rows between each pin edge and the first
# row of cells.
set pin_gap    [expr {2 * $row_height}]

# ------------------------------------------------------------------------------
# Registers by query
# ------------------------------------------------------------------------------

# Registers keep their RTL names with a suffix from synthesis
# (rd_q[3]$_DFF_PN0_), so the name before the suffix finds each one. The
# database escapes the brackets of generate blocks and buses.
proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

set registers [dict create]
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        dict lappend registers [lindex [split [plain_name $inst] \$] 0] $inst
    }
}

proc find_register {prefix name} {
    set key "$prefix/$name"
    if {![dict exists $::registers $key] || [llength [dict get $::registers $key]] != 1} {
        utl::error FLW 40 "no single scan flip-flop named $key"
    }
    return [lindex [dict get $::registers $key] 0]
}

proc pin_x {macro pin} {
    set box [[$macro findITerm $pin] getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2000.0}]
}

# Each register stands on whole sites in the given row in front of the
# pin edge, in the orientation of that row.
proc place_register {inst macro row x} {
    set box [$macro getBBox]
    if {[$macro getOrient] eq "R0"} {
        set y [expr {[$box yMin] / 1000.0 - $::pin_gap - ($row + 1) * $::row_height}]
    } else {
        set y [expr {[$box yMax] / 1000.0 + $::pin_gap + $row * $::row_height}]
    }
    set width [expr {[[$inst getMaster] getWidth] / 1000.0}]
    set x [expr {round(($x - $width / 2) / $::site_width) * $::site_width}]
    set orient [row_orient_at $y]
    place_inst -name [$inst getName] -location [list $x $y] -orientation $orient -status FIRM
    puts $::sites [format "%-52s %9.2f %9.2f" [plain_name $inst] $x $y]
}

proc bus {prefix name width} {
    set entries {}
    for {set i 0} {$i < $width} {incr i} {
        lappend entries [list $prefix "$name\[$i\]"]
    }
    return $entries
}

proc row_orient_at {y} {
    set dbu [expr {round($y * 1000)}]
    foreach row [$::block getRows] {
        if {[lindex [$row getOrigin] 1] == $dbu} {
            return [$row getOrient]
        }
    }
    utl::error FLW 41 "no row at y = $y"
}

# ------------------------------------------------------------------------------
# Slices per bank
# ------------------------------------------------------------------------------

set lane_count [llength [dict keys $registers "g_lane*vote_lane/vt_valid*"]]

# the scripted sites, against which the routed layout is measured
set sites [open $pnr_dir/slice_sites.txt w]

set placed 0
for {set bank 0} {$bank < 8} {incr bank} {
    set macro {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string first "g_bank\[$bank\]." [plain_name $inst]] == 0} {
            set macro $inst
        }
    }
    if {$macro eq ""} {
        utl::error FLW 42 "no macro for bank $bank"
    }
    set ctrl "g_bank\[$bank\].bank_ctrl"

    # bit i: read register at DOUT, then forwarding, mask and last write
    for {set bit 0} {$bit < 16} {incr bit} {
        set x [expr {([pin_x $macro B_DOUT\[$bit\]] + [pin_x $macro A_DIN\[$bit\]]) / 2}]
        set row 0
        foreach name {rd_q fwd_q wr_mask_q wb1_data} {
            place_register [find_register $ctrl "$name\[$bit\]"] $macro $row $x
            incr row
            incr placed
        }
    }

    # Address and control fill the rows before the address pins, seven a
    # row between the data bits 7 and 8, in pipeline order. With one lane
    # a bank, the lane's address stage joins them.
    set names {}
    if {$lane_count == 8} {
        set lane "g_lane\[$bank\].vote_lane"
        lappend names [list $lane vt_valid] {*}[bus $lane vt_addr 8] {*}[bus $lane vt_bit 4]
    }
    lappend names [list $ctrl r_valid] {*}[bus $ctrl r_addr 8] {*}[bus $ctrl r_bit 4] \
        [list $ctrl wr_en_q] [list $ctrl fwd_sel_q] {*}[bus $ctrl wr_addr_q 8] \
        [list $ctrl wb1_valid] {*}[bus $ctrl wb1_addr 8]

    # The low-power RTL holds each scan read for its deferred clear. Its
    # registers follow the others, so that the sites of the released
    # levels stay as they were.
    if {[dict exists $registers "$ctrl/scan_valid"]} {
        lappend names [list $ctrl scan_valid] {*}[bus $ctrl scan_addr 8] [list $ctrl wr_scan_q]
    }

    # Revision 1.2 adds the self-test's registers at the BIST pins. They
    # come last, each only where the level has it, for the same reason.
    set bist "g_bank\[$bank\].mbist_bank"
    foreach entry [list {*}[bus $bist bist_addr_q 8] [list $bist bist_write_q] \
                       [list $bist bist_read_q] [list $bist bist_en_q]] {
        if {[dict exists $registers [join $entry /]]} {
            lappend names $entry
        }
    }

    set pitch 17.76
    set per_row 7
    set first_x [expr {([pin_x $macro B_ADDR\[0\]] + [pin_x $macro A_ADDR\[0\]]) / 2 - ($per_row - 1) * $pitch / 2}]
    set index 0
    foreach entry $names {
        lassign $entry prefix name
        set row    [expr {$index / $per_row}]
        set column [expr {$index % $per_row}]
        place_register [find_register $prefix $name] $macro $row [expr {$first_x + $column * $pitch}]
        incr index
        incr placed
    }

    # self-test data of bit i in the row after wb1_data, facing A_BIST_DIN
    for {set bit 0} {$bit < 16} {incr bit} {
        if {[dict exists $registers "$bist/bist_din_q\[$bit\]"]} {
            place_register [find_register $bist "bist_din_q\[$bit\]"] $macro 4 [pin_x $macro A_BIST_DIN\[$bit\]]
            incr placed
        }
    }
}

close $sites
puts "slices: $placed registers placed FIRM in front of their banks"
save_stage 3_1_slices
