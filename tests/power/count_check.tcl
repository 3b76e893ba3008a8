# ==============================================================================
# count_check.tcl : macro access and gated edge count check
# ==============================================================================

set usage "usage: tclsh tests/power/count_check.tcl LEVEL RTL_DIR|DATABASE.odb REFERENCE_DIR BUILD_DIR"
if {[llength $argv] != 4} {
    puts stderr $usage
    exit 2
}
lassign $argv level design reference build_dir
if {$level ni {1.1 lp mbist}} {
    puts stderr "count-check: level $level is not 1.1, lp or mbist"
    exit 2
}
set design    [file normalize $design]
if {![file exists $design]} {
    puts "count-check: FAIL $design does not exist"
    exit 1
}
set reference [file normalize $reference]
set build_dir [file normalize $build_dir]
set here      [file normalize [file dirname [info script]]]
set started   [clock milliseconds]
file mkdir $build_dir

set kit_dir  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_dir $kit_dir/sg13g2_sram/verilog
set cell_dir $kit_dir/sg13g2_stdcell/verilog

# Every fault is counted and printed, and the run goes on to the verdict.
set faults 0
proc fault {message} {
    incr ::faults
    puts "count-check: FAIL $message"
}

# ------------------------------------------------------------------------------
# Expected figures
# ------------------------------------------------------------------------------

source [file join $here count_model.tcl]
set figures [count_expectations $reference/model/czf_model.tcl $reference/tests/cases workload]
puts "count-check: level $level, [dict get $figures tracks] tracks and [dict get $figures hits] hits in the model"

# ------------------------------------------------------------------------------
# Gate table
# ------------------------------------------------------------------------------

# Rows of level 1.1 stand for every level, rows of level lp for lp and
# mbist, which is built on the low-power sources, and rows of level mbist
# for mbist alone.
set row_levels {1.1 {1.1 lp mbist} lp {lp mbist} mbist {mbist}}
set rows {}
set handle [open [file join $here groups.txt]]
foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match #* $line]} {
        continue
    }
    if {[llength $line] != 5} {
        fault "groups.txt: cannot read \"$line\""
        continue
    }
    lassign $line group row_level rtl_path netlist_cell expected
    if {![dict exists $row_levels $row_level]} {
        fault "groups.txt: $group has level $row_level, not 1.1, lp or mbist"
        continue
    }
    if {$level ni [dict get $row_levels $row_level]} {
        continue
    }
    if {[regexp {^model:(\S+)$} $expected -> name]} {
        if {![dict exists $figures $name]} {
            fault "groups.txt: $group expects model figure $name, which the model does not give"
            continue
        }
        set figure [dict get $figures $name]
    } elseif {[regexp {^rtl:(\d+)$} $expected -> figure]} {
    } else {
        fault "groups.txt: $group expects \"$expected\", neither model:NAME nor rtl:N"
        continue
    }
    lappend rows [list $group $rtl_path $netlist_cell $expected $figure]
}
close $handle

# ------------------------------------------------------------------------------
# Design under check
# ------------------------------------------------------------------------------

# The netlist of a database is written without its filler and decap
# cells, which have no pins and only lengthen the build. The gate cells of
# the design are listed from the netlist, or from the RTL after Yosys
# flattens it.
if {[file extension $design] eq ".odb"} {
    set netlist 1
    exec openroad -threads 4 -no_init << "read_db $design\nwrite_verilog $build_dir/full.v\nexit\n" \
        > $build_dir/netlist.log 2>@1
    set handle [open $build_dir/full.v]
    set text [read $handle]
    close $handle
    regsub -all -line {^\s*sg13g2_(fill|decap)_\d+\s+\S+\s+\(\);\n} $text {} text
    set netlist_file $build_dir/caulk_zf.v
    set handle [open $netlist_file w]
    puts -nonewline $handle $text
    close $handle
    set design_files [list $netlist_file]
    puts "count-check: netlist $netlist_file from $design"

    set present {}
    foreach {match name} [regexp -all -inline {sg13g2_slgcp_1\s+\\(\S+)} $text] {
        lappend present $name
    }
    set present [lsort -unique $present]
    set cells {}
    foreach {match name} [regexp -all -inline -line {^\s*(sg13g2_\w+)\s} $text] {
        lappend cells $name
    }
    set cells [lsort -unique $cells]
} else {
    set netlist 0
    set design_files [lsort [glob -nocomplain $design/*.v]]
    if {$design_files eq ""} {
        puts "count-check: FAIL no RTL in $design"
        exit 1
    }

    set stubs $build_dir/gate_stubs.v
    set handle [open $stubs w]
    puts $handle "(* blackbox *) module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK); endmodule"
    close $handle
    exec yosys -q -p "read_verilog $stubs; read_verilog -DFUNCTIONAL -lib $sram_dir/RM_IHPSG13_2P_256x16_c2_bm_bist.v;\
        read_verilog -sv $design_files; hierarchy -top caulk_zf; flatten;\
        select -write $build_dir/gates.txt t:sg13g2_slgcp_1" > $build_dir/gates.log 2>@1
    set handle [open $build_dir/gates.txt]
    set present {}
    foreach line [split [string trim [read $handle]] \n] {
        regsub {^caulk_zf/} $line {} line
        regsub {\.gate_cell$} $line {} line
        lappend present $line
    }
    close $handle
    set present [lsort -unique $present]
    set cells {sg13g2_slgcp_1}
}

# cell models
# The flip-flops of count_cells.v take the place of the kit's. Any other
# sequential cell of the kit but the clock gates has no model that
# Verilator clocks, and fails the check.
set handle [open [file join $here count_cells.v]]
set replaced {}
foreach {match name} [regexp -all -inline -line {^module\s+(\w+)} [read $handle]] {
    lappend replaced $name
}
close $handle
set handle [open $cell_dir/sg13g2_stdcell.v]
set kit [read $handle]
close $handle
set models $build_dir/sg13g2_stdcell_count.v
set handle [open $models w]
set keep 1
foreach line [split $kit \n] {
    if {[regexp {^module\s+(\w+)} $line -> module]} {
        set keep [expr {$module ni $replaced}]
    }
    if {$keep} {
        puts $handle $line
        if {[regexp {^\s*ihp_(dff|latch)} $line] && $module in $cells && $module ni {sg13g2_slgcp_1 sg13g2_lgcp_1}} {
            fault "cell $module of the design has no model that Verilator clocks"
        }
    }
    if {[regexp {^endmodule} $line]} {
        set keep 1
    }
}
close $handle
puts "count-check: [llength $present] clock gates in the design"

# rows against the gates of the design
set probed {}
set listed {}
foreach row $rows {
    lassign $row group rtl_path netlist_cell
    if {!$netlist && $rtl_path eq "-"} {
        continue
    }
    set name [expr {$netlist ? $netlist_cell : $rtl_path}]
    lappend listed $name
    if {$name ni $present} {
        fault "gate $group ($name) is not in the design"
    } else {
        lappend probed $row
    }
}
foreach name $present {
    if {$name ni $listed} {
        fault "gate $name of the design has no row in groups.txt"
    }
}

# ------------------------------------------------------------------------------
# Probes
# ------------------------------------------------------------------------------

# Hierarchical names of the macro and gate pins, as the RTL or the netlist
# spells them. An escaped name ends at the space before the pin.
proc macro_pin {netlist bank pin} {
    if {$netlist} {
        return "bench.dut.\\g_bank\[$bank\].sram/sram .$pin"
    }
    return "bench.dut.g_bank\[$bank\].sram.sram.$pin"
}

set probes {}
for {set bank 0} {$bank < 8} {incr bank} {
    set reference_macro "reference.g_bank\[$bank\].sram.sram"
    append probes [format {
  assign dut_a_men[%1$d]  = %2$s;
  assign dut_a_wen[%1$d]  = %3$s;
  assign dut_a_addr[%1$d] = %4$s;
  assign dut_a_din[%1$d]  = %5$s;
  assign dut_b_men[%1$d]  = %6$s;
  assign dut_b_ren[%1$d]  = %7$s;
  assign dut_b_addr[%1$d] = %8$s;
  assign dut_b_dout[%1$d] = %9$s;
  assign ref_a_en[%1$d]      = %10$s.A_MEN;
  assign ref_a_addr[%1$d]    = %10$s.A_ADDR;
  assign ref_a_din[%1$d]     = %10$s.A_DIN;
  assign ref_b_en[%1$d]      = %10$s.B_MEN;
  assign ref_b_addr[%1$d]    = %10$s.B_ADDR;
  assign ref_b_dout[%1$d]    = %10$s.B_DOUT;
  assign ref_scan_read[%1$d] = reference.g_bank[%1$d].bank_ctrl.sc_read;
} $bank [macro_pin $netlist $bank A_MEN] [macro_pin $netlist $bank A_WEN] \
        [macro_pin $netlist $bank A_ADDR] [macro_pin $netlist $bank A_DIN] \
        [macro_pin $netlist $bank B_MEN] [macro_pin $netlist $bank B_REN] \
        [macro_pin $netlist $bank B_ADDR] [macro_pin $netlist $bank B_DOUT] $reference_macro]
}

# words that differ from 1.1 at the end
append probes "\n  function automatic int words_differing();\n    int count = 0;\n"
append probes "    for (int a = 0; a < 256; a++) begin\n"
for {set bank 0} {$bank < 8} {incr bank} {
    set dut_array [macro_pin $netlist $bank i_SRAM_2P_behavioral_bm_bist.mem_arr]
    set ref_array reference.g_bank\[$bank\].sram.sram.i_SRAM_2P_behavioral_bm_bist.mem_arr
    append probes "      count += ($dut_array\[a\] !== $ref_array\[a\]);\n"
}
append probes "    end\n    return count;\n  endfunction\n"

# one counter a gate
set index 0
set report {}
foreach row $probed {
    lassign $row group rtl_path netlist_cell
    if {$netlist} {
        set pin "bench.dut.\\$netlist_cell .GCLK"
    } else {
        set pin "bench.dut.$rtl_path.gate_cell.GCLK"
    }
    append probes "\n  int unsigned edges_$index = 0;\n"
    append probes "  always @(posedge $pin) if (window) edges_$index++;\n"
    append report "    \$display(\"EDGES $group %0d\", edges_$index);\n"
    incr index
}
append probes "\n  final begin\n$report  end\n"

set handle [open $build_dir/count_probes.svh w]
puts -nonewline $handle $probes
close $handle

# ------------------------------------------------------------------------------
# Reference revision 1.1
# ------------------------------------------------------------------------------

# Every module of the reference takes the prefix ref_, so that it can stand
# beside a design whose modules carry the same names.
set reference_files [lsort [glob $reference/rtl/*.v]]
set modules {}
foreach file $reference_files {
    set handle [open $file]
    foreach {match name} [regexp -all -inline -line {^\s*module\s+(\w+)} [read $handle]] {
        lappend modules $name
    }
    close $handle
}
file mkdir $build_dir/reference
set renamed {}
foreach file $reference_files {
    set handle [open $file]
    set text [read $handle]
    close $handle
    foreach name $modules {
        regsub -all "\\m$name\\M" $text ref_$name text
    }
    set copy $build_dir/reference/ref_[file tail $file]
    set handle [open $copy w]
    puts -nonewline $handle $text
    close $handle
    lappend renamed $copy
}

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

set compile_start [clock milliseconds]
set object_dir $build_dir/obj
file delete -force $object_dir

# The C++ is built unoptimized. An optimized build of a netlist takes many
# times longer than the few seconds that it saves in the run.
set status [catch {
    exec timeout 3600 verilator --binary --timing --build-jobs 4 --verilate-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
        --output-split 5000 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
        -DFUNCTIONAL --top-module count_tb -Mdir $object_dir -I$build_dir \
        $here/count_tb.sv $reference/tb/czf_tb.sv {*}$design_files {*}$renamed \
        $sram_dir/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
        $sram_dir/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
        [file join $here count_cells.v] $models $cell_dir/sg13g2_udp.v > $build_dir/compile.log 2>@1
}]
if {$status || ![file executable $object_dir/Vcount_tb]} {
    fault "the count bench does not compile, see $build_dir/compile.log"
    puts "count-check: FAIL, $faults faults"
    exit 1
}
set compiled [clock milliseconds]

# The bench reads its case files from the project root. Revision 1.2
# keeps the low-power block's writes, scan clears one edge later included.
set write_level [expr {$level eq "1.1" ? "1.1" : "lp"}]
set clear_lag [expr {$write_level eq "lp" ? 1 : 0}]
catch {exec timeout 600 $object_dir/Vcount_tb +test=workload +clear_lag=$clear_lag +period_ns=7.3 \
           > $build_dir/count_tb.log 2>@1}
set handle [open $build_dir/count_tb.log]
set log [read $handle]
close $handle
set finished [clock milliseconds]

foreach line [split $log \n] {
    if {[string match "COUNT MISS*" $line] || [string match "BENCH *" $line] || [string match "FAIL *" $line]} {
        puts $line
    }
}

# ------------------------------------------------------------------------------
# Figures against the expected ones
# ------------------------------------------------------------------------------

if {![regexp -line {^BENCH PASS$} $log]} {
    fault "the workload run of the testbench does not pass"
}
if {![regexp -line {^COUNT window (\d+) cycles} $log -> window] || $window == 0} {
    fault "the count bench gives no window"
} else {
    puts "count-check: window of $window clk cycles from the release of rst_n"
}
foreach {pattern what} {
    {^COUNT misses (\d+)$}                             "lock-step misses"
    {^COUNT words differing from 1.1 at the end (\d+)$} "words that differ from 1.1 at the end"
    {^COUNT writes of 1.1 still due (\d+)$}            "writes of 1.1 still due at the end"
} {
    if {![regexp -line $pattern $log -> value]} {
        fault "the count bench does not give its $what"
    } elseif {$value != 0} {
        fault "$value $what"
    }
}

puts ""
puts [format "%-6s %8s %8s %8s %8s %9s" bank writes expected reads expected "left out"]
for {set bank 0} {$bank < 8} {incr bank} {
    if {![regexp -line "^COUNT bank $bank writes (\\d+) reads (\\d+) left_out (\\d+)\$" $log -> writes reads left_out]} {
        fault "the count bench gives no counts for bank $bank"
        continue
    }
    set expected_writes [dict get $figures writes_${write_level}_$bank]
    set expected_reads  [dict get $figures reads_$bank]
    puts [format "%-6d %8d %8d %8d %8d %9d" $bank $writes $expected_writes $reads $expected_reads $left_out]
    if {$writes != $expected_writes} {
        fault "bank $bank: $writes writes, expected $expected_writes"
    }
    if {$reads != $expected_reads} {
        fault "bank $bank: $reads reads, expected $expected_reads"
    }
}

puts ""
puts [format "%-20s %8s %8s  %s" group edges expected from]
foreach row $probed {
    lassign $row group rtl_path netlist_cell expected figure
    if {![regexp -line "^EDGES $group (\\d+)\$" $log -> edges]} {
        fault "the count bench gives no edges for $group"
        continue
    }
    puts [format "%-20s %8d %8d  %s" $group $edges $figure $expected]
    if {$edges != $figure} {
        fault "$group: $edges edges, expected $figure ($expected)"
    }
}

puts ""
puts [format "count-check: compile %.1f s, simulation %.1f s, total %.1f s" \
    [expr {($compiled - $compile_start) / 1000.0}] \
    [expr {($finished - $compiled) / 1000.0}] \
    [expr {($finished - $started) / 1000.0}]]
if {$faults} {
    puts "count-check: FAIL, $faults faults"
    exit 1
}
puts "count-check: PASS"
