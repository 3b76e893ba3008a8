# ==============================================================================
# cones.tcl : fan-in cones of the changed registers
# ==============================================================================

source [file dirname [info script]]/../flow/common.tcl

set netlist $::env(ECO_NETLIST)
set output  $::env(ECO_CONES)

read_physical
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_dir/lib/${sram_cell}_slow_1p08V_125C.lib
read_verilog $netlist
link_design caulk_zf

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Changed registers
# ------------------------------------------------------------------------------

# Registers that the 1.0 block lacks are found by name in its routed
# netlist. Of the others, only the read word bits 2:0 take a new next
# state: address 0x006 reads min_count there, and ID bit 0 changes.
set old_registers [dict create]
set handle [open $::env(BASE_NETLIST)]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*sg13g2_s?df\w+\s+\\?(\S+)\s*\(} $line -> name]} {
        dict set old_registers $name 1
    }
}
close $handle
if {[dict size $old_registers] == 0} {
    utl::error ECO 3 "no registers in $::env(BASE_NETLIST)"
}

set changed_names {
    {cfg_regs/port_rdata\[0\]$_DFFE_PP_}
    {cfg_regs/port_rdata\[1\]$_DFFE_PP_}
    {cfg_regs/port_rdata\[2\]$_DFFE_PP_}
}

proc is_register {inst} {
    return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}

set new_registers {}
foreach inst [$block getInsts] {
    if {![is_register $inst]} {
        continue
    }
    set name [$inst getName]
    if {![dict exists $old_registers [string map {\\ {}} $name]]} {
        lappend new_registers $name
    }
}
set new_registers [lsort $new_registers]
puts "cones: new registers $new_registers"
foreach name $changed_names {
    if {[$block findInst $name] eq "NULL"} {
        utl::error ECO 1 "changed register $name not found in $netlist"
    }
}

# ------------------------------------------------------------------------------
# Cone trace
# ------------------------------------------------------------------------------

# Buffers are passed through, since the 1.0 flow removed the synthesis
# buffers too. Everything else up to a register, a port or the SRAM is
# copied.
set cells    [dict create]
set boundary [dict create]
set alias    [dict create]

proc source_net {net} {
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return $net
        }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
            return $net
        }
        set net [[$inst findITerm A] getNet]
    }
}

proc trace_net {net} {
    global cells boundary new_registers
    set net [source_net $net]
    set name [$net getName]
    if {[dict exists $boundary $name]} {
        return $name
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            dict set boundary $name [list port [$bterm getName]]
            return $name
        }
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        utl::error ECO 2 "net $name has no driver"
    }
    set inst [$driver getInst]
    set pin [[$driver getMTerm] getName]
    if {[is_register $inst] && [$inst getName] ni $new_registers} {
        dict set boundary $name [list pin [$inst getName] $pin]
        return $name
    }
    if {[[$inst getMaster] getType] ne "CORE"} {
        dict set boundary $name [list pin [$inst getName] $pin]
        return $name
    }
    dict set boundary $name [list inside [$inst getName] $pin]
    if {[is_register $inst]} {
        return $name
    }
    if {![dict exists $cells [$inst getName]]} {
        set pins {}
        dict set cells [$inst getName] {}
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
                continue
            }
            set term [[$iterm getMTerm] getName]
            if {[$iterm isOutputSignal]} {
                lappend pins $term [[$iterm getNet] getName]
            } else {
                lappend pins $term [trace_net [$iterm getNet]]
            }
        }
        dict set cells [$inst getName] [list [[$inst getMaster] getName] $pins]
    }
    return $name
}

set roots {}
foreach name [concat $changed_names $new_registers] {
    set inst [$block findInst $name]
    set d [trace_net [[$inst findITerm D] getNet]]
    set reset [[$inst findITerm RESET_B] getNet]
    lappend roots [list $name [[$inst getMaster] getName] $d [[source_net $reset] getName]]
}

# the output pins that the new registers drive, through buffers
proc port_loads {net} {
    set ports {}
    foreach bterm [$net getBTerms] {
        lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
            lappend ports {*}[port_loads [[$inst findITerm X] getNet]]
        }
    }
    return $ports
}

set outputs {}
foreach name $new_registers {
    foreach port [port_loads [[[$block findInst $name] findITerm Q] getNet]] {
        lappend outputs [list $port $name]
    }
}
puts "cones: outputs $outputs"

# a reset net's 1.0 registers, for the reset pin of each new one
set reset_peers [dict create]
foreach root $roots {
    set net [$block findNet [lindex $root 3]]
    set peers {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "RESET_B" && [$inst getName] ni $new_registers} {
            lappend peers [$inst getName]
        }
    }
    dict set reset_peers [lindex $root 3] [lsort $peers]
}

# ------------------------------------------------------------------------------
# Description
# ------------------------------------------------------------------------------

set handle [open $output w]
puts $handle "# cones of the changed registers in $netlist, written by eco/cones.tcl"
puts $handle [list set ::patch_roots $roots]
puts $handle [list set ::patch_new_registers $new_registers]
puts $handle [list set ::patch_cells $cells]
puts $handle [list set ::patch_boundary $boundary]
puts $handle [list set ::patch_outputs $outputs]
puts $handle [list set ::patch_reset_peers $reset_peers]
close $handle

set kinds [dict create]
dict for {net entry} $boundary {
    dict incr kinds [lindex $entry 0]
}
puts "cones: [llength $roots] registers, [dict size $cells] cells, boundary $kinds"
