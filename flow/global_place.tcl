# ==============================================================================
# global_place.tcl : global placement, scan chains and electrical repair
# ==============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/macro_diodes.tcl

load_stage 3_1_slices

# ------------------------------------------------------------------------------
# Layer table region
# ------------------------------------------------------------------------------

# Where the centre is short of room (the compact derivative), the layer
# table leaves it for the band of the bank columns named by
# LAYER_TABLE_COLUMNS. The placer keeps every other cell out of a region,
# so the region leaves LANE_STRIP_ROWS rows free along each macro row for
# the slices, the lanes and the repair buffers, which join no region. It
# runs east from the keep-out of the first column until it holds the
# table at the fill LAYER_TABLE_FILL. The table's constant registers stay
# free, so that they land between the table and the hit transform that
# they feed.
if {[info exists ::env(LAYER_TABLE_COLUMNS)]} {
    set block [ord::get_db_block]
    set columns $::env(LAYER_TABLE_COLUMNS)
    set strip [expr {round($::env(LANE_STRIP_ROWS) * 3780)}]
    set band_left ""
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]
            || ![regexp {^g_bank\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> bank]
            || [expr {$bank / 2}] ni $columns} {
            continue
        }
        set box [$inst getBBox]
        set left [expr {[$box xMin] - 10000}]
        set band_left [expr {$band_left eq "" ? $left : min($band_left, $left)}]
        if {$bank % 2 == 0} {
            set band_top [expr {[$box yMin] - 7560 - $strip}]
        } else {
            set band_bottom [expr {[$box yMax] + 7560 + $strip}]
        }
    }

    set members {}
    set member_area 0
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[string match layer_table/* $name] && ![string match layer_table/constant_q* $name]} {
            lappend members $inst
            set master [$inst getMaster]
            set member_area [expr {$member_area + [$master getWidth] * [$master getHeight] / 1e6}]
        }
    }
    set band_height [expr {($band_top - $band_bottom) / 1000.0}]
    set width [expr {$member_area / $::env(LAYER_TABLE_FILL) / $band_height}]
    set band_right [expr {$band_left + round($width / 0.48) * 480}]

    set region [odb::dbRegion_create $block layer_table]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $band_left $band_bottom $band_right $band_top
    set group [odb::dbGroup_create $region layer_table]
    foreach inst $members {
        $group addInst $inst
    }
    puts [format "layer table region: %d cells, %.0f um2, in %.2f %.2f %.2f %.2f" [llength $members] \
        $member_area [expr {$band_left / 1000.0}] [expr {$band_bottom / 1000.0}] \
        [expr {$band_right / 1000.0}] [expr {$band_top / 1000.0}]]
}

# ------------------------------------------------------------------------------
# Diodes at the SRAMs
# ------------------------------------------------------------------------------

# A level with MACRO_DIODES = 1 takes a diode beside each SRAM signal
# input and each gate that an SRAM drives (flow/macro_diodes.tcl), FIRM in
# the free sites nearest them, ahead of global placement, so that the
# logic is placed around them. The clock pins get spare diodes here, which
# join the tree's leaf nets once it is built (flow/global_route.tcl).
if {[info exists ::env(MACRO_DIODES)] && $::env(MACRO_DIODES) == 1} {
    macro_diodes $pnr_dir/3_2_gpl_macro_diodes.txt 1
}

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# The sliced registers and the macros are FIRM, so the rest of the logic is
# placed around them. A density of 0.60 keeps the centre within the local
# density that its zone was sized for. The compact derivative sets its
# density and padding from its own core (PLACE_DENSITY, PLACE_PADDING).
set density 0.60
set padding 1
if {[info exists ::env(PLACE_DENSITY)]} {
    set density $::env(PLACE_DENSITY)
    set padding $::env(PLACE_PADDING)
}
global_placement -timing_driven -routability_driven -density $density \
    -pad_left $padding -pad_right $padding

# The region has done its work once the table is placed. Legal placement
# keeps every other cell out of a region, so the clock buffers of the
# table's gated clocks and the repair buffers on its nets, which join no
# region, could not stand beside its cells (run r38), and it is removed.
if {[info exists region]} {
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

source [file dirname [info script]]/chains.tcl

# ------------------------------------------------------------------------------
# Electrical repair
# ------------------------------------------------------------------------------

# Every port that switches gets its own buffer, so the neighbours see one
# known cell at each pin.
buffer_ports -inputs -outputs

estimate_parasitics -placement
apply_repair_limits
repair_design

report_design_area
save_stage 3_2_gpl
