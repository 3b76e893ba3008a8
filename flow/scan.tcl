# ==============================================================================
# scan.tcl : scan flip-flops and the scan enable
# ==============================================================================

source [file dirname [info script]]/common.tcl

read_db $pnr_dir/2_1_floorplan.odb

# scan_replace crashes on this kit once the power grid exists, so every
# flip-flop is rebuilt here as its scan twin under its own name
set twins {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

set db      [ord::get_db]
set block   [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

set replaced 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $twins $master]} {
        continue
    }
    set name [$inst getName]
    set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] "${name}.scan_twin"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$twin findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    odb::dbInst_destroy $inst
    $twin rename $name
    [$twin findITerm SCE] connect $scan_en
    incr replaced
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

set plain {}
set scan  0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(dfrbp|dfrbpq|dlh|dll)} $master]} {
        lappend plain [$inst getName]
    } elseif {[regexp {^sg13g2_sdf} $master]} {
        incr scan
    }
}
if {[llength $plain] > 0} {
    utl::error FLW 20 "storage cells without scan: [lrange $plain 0 9]"
}
puts "scan: $replaced flip-flops replaced, $scan scan flip-flops on scan_en"

save_stage 2_2_scan
