# ==============================================================================
# floorplan.tcl : outline, macro rows, keep-outs and pins
# ==============================================================================

source [file dirname [info script]]/common.tcl

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

read_physical
read_timing_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design caulk_zf
apply_design_settings
read_constraints
require_constrained

proc cell_figures {} {
    set count 0
    set area 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            incr count
            set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
        }
    }
    return [list $count $area]
}
lassign [cell_figures] synth_cells synth_area

# One tie cell drives many pins after synthesis, and ABC's buffers are
# removed so that repair starts from the logic alone.
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout $library/$cell/$port
}
lassign [cell_figures] tied_cells
remove_buffers
lassign [cell_figures] cells cell_area

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Derived in the floorplan document from the first synthesis: 4:1 at 52%.
# The compact derivative gives its slot in FLOOR_DIE_UM. The core edges lie
# on whole sites and rows from the die origin, so that the tracks below
# fall on the cell grid.
set die_width    3008.64
set die_height    752.22
if {[info exists ::env(FLOOR_DIE_UM)]} {
    lassign $::env(FLOOR_DIE_UM) die_width die_height
}
set margin_x       11.52
set margin_y       11.34

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y \
        [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left   [expr {[$core xMin] / 1000.0}]
set core_bottom [expr {[$core yMin] / 1000.0}]
set core_right  [expr {[$core xMax] / 1000.0}]
set core_top    [expr {[$core yMax] / 1000.0}]
set row_height  3.78

# tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# ------------------------------------------------------------------------------
# Zones along x
# ------------------------------------------------------------------------------

# Bank columns 0 and 1 stand west of the centre and 2 and 3 east of it,
# each pair 20 um apart (both keep-outs). The centre takes the rest of the
# width but a narrow east zone.
set sram_width   419.95
set sram_height  136.97
set site_width     0.48
set west_edge    100.32
set pair_gap      20.16
set east_width    30.24

proc on_site {x} {
    return [expr {ceil($x / $::site_width - 1e-6) * $::site_width}]
}
set column_step  [on_site [expr {$sram_width + $pair_gap}]]
set column_3     [on_site [expr {$core_right - $east_width - $sram_width}]]
set column_x     [list $west_edge [expr {$west_edge + $column_step}] \
                      [expr {$column_3 - $column_step}] $column_3]
set centre_left  [expr {[lindex $column_x 1] + $sram_width}]
set centre_right [lindex $column_x 2]

# ------------------------------------------------------------------------------
# Macro rows
# ------------------------------------------------------------------------------

# Bank 2i stands north (R0) and bank 2i+1 south (MX) in bank column i, so
# every pin edge faces the band. Each pin edge lies on a row boundary,
# whole rows from the core edge.
set back_rows    [expr {int(ceil($sram_height / $row_height))}]
set north_y      [expr {$core_top - $back_rows * $row_height}]
set south_y      [expr {$core_bottom + $back_rows * $row_height - $sram_height}]

set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_cell} {
        continue
    }
    if {![regexp {(\d+)} [$inst getName] -> bank]} {
        utl::error FLW 10 "no bank number in [$inst getName]"
    }
    dict set banks $bank [$inst getName]
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
    utl::error FLW 11 "expected banks 0 to 7, found [lsort [dict keys $banks]]"
}

dict for {bank name} $banks {
    set x [lindex $column_x [expr {$bank / 2}]]
    if {$bank % 2 == 0} {
        place_macro -macro_name $name -location [list $x $north_y] -orientation R0 -exact
    } else {
        place_macro -macro_name $name -location [list $x $south_y] -orientation MX -exact
    }
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
}

# keep-outs: two rows in front of the pins, 10 um at the sides
# Rows shorter than 40 um (east of the macro rows) are dropped, because
# no pair of TopMetal1 stripes would cross their rails.
set halo_side  10.0
set halo_pins   7.5
cut_rows -halo_width_x $halo_side -halo_width_y $halo_pins -row_min_width 40

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc ports_in_order {patterns} {
    set names {}
    foreach pattern $patterns {
        set group {}
        foreach port [get_ports $pattern] {
            lappend group [get_name $port]
        }
        lappend names {*}[lsort -dictionary $group]
    }
    return $names
}

# evenly spaced along one edge, centred on the given coordinate, on tracks
proc place_edge_pins {names edge centre pitch} {
    set track [expr {$edge eq "west" ? 0.42 : 0.48}]
    set first [expr {$centre - $pitch * ([llength $names] - 1) / 2.0}]
    set first [expr {round($first / $track) * $track}]
    foreach name $names {
        switch $edge {
            north { place_pin -pin_name $name -layer Metal4 -pin_size {0.2 0.8} \
                        -location [list $first [expr {$::die_height - 0.4}]] }
            south { place_pin -pin_name $name -layer Metal4 -pin_size {0.2 0.8} \
                        -location [list $first 0.4] }
            west  { place_pin -pin_name $name -layer Metal3 -pin_size {0.8 0.2} \
                        -location [list 0.4 $first] }
        }
        set first [expr {$first + $pitch}]
    }
}

set centre_x [expr {($centre_left + $centre_right) / 2.0}]
set middle_y [expr {$die_height / 2.0}]

# streams at the centre
place_edge_pins [ports_in_order {trk_valid trk_last trk_ready trk_data*}] north $centre_x 4.80
place_edge_pins [ports_in_order {res_valid res_ready res_data*}] south $centre_x 4.80

# west edge: clocks and resets at the middle, register port above, test below
place_edge_pins [ports_in_order {rst_n clk cfg_clk cfg_rst_n}] west $middle_y 10.08
place_edge_pins [ports_in_order {cfg_req cfg_we cfg_ack cfg_addr* cfg_wdata* cfg_rdata*}] west \
    [expr {$middle_y + 190}] 3.36
place_edge_pins [ports_in_order {test_mode scan_en scan_in* scan_out*}] west \
    [expr {$middle_y - 150}] 5.04

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    utl::error FLW 12 "pins without a place: $unplaced"
}

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

set macro_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
}
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# unit areas by zone, the first level of the hierarchy
set zone_of {
    cfg_port west  cfg_regs west  cfg_reset_sync west  clk_reset_sync west  top west
    g_bank column  g_lane column
}
set units [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set path [split [string map {\\ {}} [$inst getName]] /]
    set unit [expr {[llength $path] > 1 ? [lindex $path 0] : "top"}]
    regsub {\[\d+\]\..*} $unit {} unit
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    dict update units $unit figures {
        lassign [expr {[info exists figures] ? $figures : {0 0}}] count total
        set figures [list [incr count] [expr {$total + $area}]]
    }
}
set zone_area [dict create west 0 column 0 centre 0]
set table [open $pnr_dir/2_1_floorplan.units w]
foreach unit [lsort [dict keys $units]] {
    lassign [dict get $units $unit] count area
    set zone [expr {[dict exists $zone_of $unit] ? [dict get $zone_of $unit] : "centre"}]
    dict set zone_area $zone [expr {[dict get $zone_area $zone] + $area}]
    puts $table [format "%-16s %-7s %7d %10.0f" $unit $zone $count $area]
}
close $table

# centre density without the keep-outs at its sides
set centre_free [expr {($centre_right - $centre_left - 2 * $halo_side) * ($core_top - $core_bottom)}]
set centre_density [expr {100.0 * [dict get $zone_area centre] / $centre_free}]

set report [open $pnr_dir/2_1_floorplan.figures w]
puts $report [format "synth_cells      %d" $synth_cells]
puts $report [format "synth_area_um2   %.0f" $synth_area]
puts $report [format "abc_buffers      %d" [expr {$tied_cells - $cells}]]
puts $report [format "cells            %d" $cells]
puts $report [format "cell_area_um2    %.0f" $cell_area]
puts $report [format "macro_area_um2   %.0f" $macro_area]
puts $report [format "utilization_pct  %.1f" $utilization]
puts $report [format "die_um           %.2f %.2f" $die_width $die_height]
puts $report [format "core_um          %.2f %.2f %.2f %.2f" $core_left $core_bottom $core_right $core_top]
puts $report [format "centre_um        %.2f %.2f" $centre_left $centre_right]
puts $report [format "centre_area_um2  %.0f" [dict get $zone_area centre]]
puts $report [format "centre_pct       %.1f" $centre_density]
puts $report [format "halo_um          %.2f %.2f" $halo_side $halo_pins]
close $report
puts [format "floorplan: %d cells, %.0f um2 without %d ABC buffers; utilization %.1f%%, centre units at %.1f%% of the centre" \
    $cells $cell_area [expr {$tied_cells - $cells}] $utilization $centre_density]

# macros inside the core, apart and on the manufacturing grid
set boxes {}
dict for {bank name} $banks {
    set box [[$block findInst $name] getBBox]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach edge $edges {
        if {$edge % 5 != 0} {
            utl::error FLW 13 "$name is off the manufacturing grid"
        }
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        utl::error FLW 14 "$name is outside the core"
    }
    foreach other $boxes {
        lassign $other x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            utl::error FLW 15 "$name overlaps another macro"
        }
    }
    lappend boxes $edges
}

# ------------------------------------------------------------------------------
# Zones after scan against their free rows
# ------------------------------------------------------------------------------

# Every flip-flop becomes its scan twin in the next stage, so each unit's
# area is counted with the twins' area. The free rows of a zone are its
# rows' length inside the zone's x span, keep-outs and macros cut away.
# LAYER_TABLE_ZONE names the zone that takes the layer table.
set scan_growth {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set layer_table_zone centre
if {[info exists ::env(LAYER_TABLE_ZONE)]} {
    set layer_table_zone $::env(LAYER_TABLE_ZONE)
}

set column_right [list]
foreach x $column_x {
    lappend column_right [expr {$x + $sram_width}]
}
set zone_edges [list \
    west     $core_left [lindex $column_x 0] \
    column_0 [lindex $column_x 0] [expr {([lindex $column_right 0] + [lindex $column_x 1]) / 2}] \
    column_1 [expr {([lindex $column_right 0] + [lindex $column_x 1]) / 2}] $centre_left \
    centre   $centre_left $centre_right \
    column_2 $centre_right [expr {([lindex $column_right 2] + [lindex $column_x 3]) / 2}] \
    column_3 [expr {([lindex $column_right 2] + [lindex $column_x 3]) / 2}] [lindex $column_right 3] \
    east     [lindex $column_right 3] $core_right]

proc zone_of_x {x} {
    foreach {zone left right} $::zone_edges {
        if {$x >= $left && $x < $right} {
            return $zone
        }
    }
    return east
}

set scan_area [dict create]
foreach {zone left right} $zone_edges {
    dict set scan_area $zone 0
    dict set free_area $zone 0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    set path [split $name /]
    set unit [expr {[llength $path] > 1 ? [lindex $path 0] : "top"}]
    if {[regexp {^g_(bank|lane)\[(\d+)\]} $unit -> kind bank]} {
        set zone column_[expr {$bank / 2}]
    } elseif {$unit eq "layer_table"} {
        set zone $layer_table_zone
    } elseif {[dict exists $zone_of $unit]} {
        set zone west
    } else {
        set zone centre
    }
    set cell [$master getName]
    if {[dict exists $scan_growth $cell]} {
        set master [[ord::get_db] findMaster [dict get $scan_growth $cell]]
    }
    dict set scan_area $zone [expr {[dict get $scan_area $zone] + [$master getWidth] * [$master getHeight] / 1e6}]
}
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach {zone left right} $zone_edges {
        set span [expr {min([$box xMax] / 1000.0, $right) - max([$box xMin] / 1000.0, $left)}]
        if {$span > 0} {
            dict set free_area $zone [expr {[dict get $free_area $zone] + $span * [$box dy] / 1000.0}]
        }
    }
}

set report [open $pnr_dir/2_1_floorplan.zones w]
puts $report [format "%-9s %9s %9s %11s %11s %7s" zone x_left x_right scan_um2 free_um2 density]
set total_scan 0
set total_free 0
foreach {zone left right} $zone_edges {
    set area [dict get $scan_area $zone]
    set free [dict get $free_area $zone]
    set total_scan [expr {$total_scan + $area}]
    set total_free [expr {$total_free + $free}]
    puts $report [format "%-9s %9.2f %9.2f %11.0f %11.0f %6.1f%%" $zone $left $right $area $free \
        [expr {$free > 0 ? 100.0 * $area / $free : 0}]]
}
puts $report [format "%-9s %9s %9s %11.0f %11.0f %6.1f%%" core "" "" $total_scan $total_free \
    [expr {100.0 * $total_scan / $total_free}]]
close $report

save_stage 2_1_floorplan
