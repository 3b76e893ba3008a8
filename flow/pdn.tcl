# ==============================================================================
# pdn.tcl : supply nets, rails, stripes and macro connections
# ==============================================================================

source [file dirname [info script]]/common.tcl

read_db $pnr_dir/2_2_scan.odb

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

# The SRAM's periphery (VDD!) and array (VDDARRAY!) share the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# TopMetal1 stripes are the block's supply pins. TopMetal2 stays free for
# the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -spacing 13.0 -pitch 30.24 -offset 6.0
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 35.6 -pitch 75.6 -offset 13.6

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ------------------------------------------------------------------------------
# SRAM supply pins
# ------------------------------------------------------------------------------

# The Metal4 pins of VDD!, VDDARRAY! and VSS! stand upright under the
# Metal5 stripes, which join them by vias.
define_pdn_grid -name sram -macro -cells $sram_cell -voltage_domains CORE \
    -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}

pdngen

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Cells have no place yet, so only the grid and the macros are judged here.
# The placement stage checks every cell.
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

save_stage 2_3_pdn
