eco/model.patch : revision 1.1 reference model, accept bit

--- a/model/czf_model.tcl
+++ b/model/czf_model.tcl
@@ -5,6 +5,9 @@
 namespace eval czf {
     variable columns 32
     variable bins    64
+
+    # MIN_COUNT register
+    variable min_count 0
 }
 
 # ------------------------------------------------------------------------------
@@ -322,9 +325,15 @@
     return $result
 }
 
+proc czf::accept {count} {
+    variable min_count
+    expr {$count >= $min_count}
+}
+
 proc czf::result_word {id z0 cot count mask fit_ok} {
     expr {($id & 0xFF) | (($z0 & 0xFFFF) << 8) | (($cot & 0xFFFF) << 24) \
-              | (($count & 0x7) << 40) | (($mask & 0xF) << 43) | (($fit_ok & 1) << 47)}
+              | (($count & 0x7) << 40) | (($mask & 0xF) << 43) | (($fit_ok & 1) << 47) \
+              | ([czf::accept $count] << 48)}
 }
 
 # ------------------------------------------------------------------------------
--- a/model/check_model.tcl
+++ b/model/check_model.tcl
@@ -92,7 +92,7 @@
 expect "line weight" [dict get $result weight] 6
 expect "line z0_c"   [dict get $result z0_c] 85
 expect "line cot_c"  [dict get $result cot_c] 256
-expect "line word"   [format %016X [dict get $result word]] 00009A020000405A
+expect "line word"   [format %016X [dict get $result word]] 00019A020000405A
 
 # Hit 0 gives 54 +- 10 at s 0, hit 1 gives 64 at s 64. Every column votes
 # bin 32, peak (0, 32) with the left edge missing, cot_c -7680, z0_c 64.
@@ -100,30 +100,51 @@
 set table [table_with {0 {0 0 0 0 0 256 4096} 4 {64 0 0 0 0 256 0}}]
 set result [czf::evaluate $table {id 7 phi0 4 curv 0} {{0 0 10} {4 0 0}}]
 expect "left tie cot_c" [dict get $result cot_c] -7680
-expect "left tie word"  [format %016X [dict get $result word]] 00009A0500003607
+expect "left tie word"  [format %016X [dict get $result word]] 00019A0500003607
 
 # Hit 0 (layer 1) gives 74 and hit 1 (layer 0) gives 54, both at s 0.
 # The tie goes to hit 0, so z0 74 and cot -1280.
 set table [table_with {0 {0 0 0 16 0 256 0} 1 {0 0 65526 0 0 256 0} 4 {64 0 0 0 0 256 0}}]
 set result [czf::evaluate $table {id 8 phi0 4 curv 0} {{1 0 0} {0 10 0} {4 0 0}}]
-expect "hit tie word" [format %016X [dict get $result word]] 00009AFB00004A08
+expect "hit tie word" [format %016X [dict get $result word]] 00019AFB00004A08
 
 # One superlayer at s 0 and z 64: count 1, n 1, centroid only.
 set table [table_with {0 {0 0 0 0 0 256 0}}]
 set result [czf::evaluate $table {id 1 phi0 4 curv 0} {{0 0 0}}]
-expect "single word" [format %016X [dict get $result word]] 000009E200004001
+expect "single word" [format %016X [dict get $result word]] 000109E200004001
 
 # Two superlayers both at s 0 give D = 0, centroid with mask 3.
 set table [table_with {0 {0 0 0 0 0 256 0} 4 {0 0 128 0 0 256 0}}]
 set result [czf::evaluate $table {id 2 phi0 4 curv 0} {{0 0 0} {4 0 0}}]
 expect "flat det"  [dict get $result det] 0
-expect "flat word" [format %016X [dict get $result word]] 000019E200000002
+expect "flat word" [format %016X [dict get $result word]] 000119E200000002
 
 # Empty histogram
-expect "no hits" [format %016X [dict get [czf::evaluate $table {id 51 phi0 0 curv 0} {}] word]] 0000000000000033
+expect "no hits" [format %016X [dict get [czf::evaluate $table {id 51 phi0 0 curv 0} {}] word]] 0001000000000033
 set table [table_with {0 {0 0 0 0 0 256 0}}]
 set result [czf::evaluate $table {id 52 phi0 512 curv 0} {{0 0 0}}]
-expect "out of range" [format %016X [dict get $result word]] 0000000000000034
+expect "out of range" [format %016X [dict get $result word]] 0001000000000034
+
+# ------------------------------------------------------------------------------
+# Accept bit
+# ------------------------------------------------------------------------------
+
+# Every min_count against every count, the empty histogram included.
+for {set min_count 0} {$min_count <= 7} {incr min_count} {
+    set czf::min_count $min_count
+    for {set count 0} {$count <= 4} {incr count} {
+        set word [czf::result_word 1 0 0 $count 0 0]
+        expect "accept $count of $min_count" [expr {($word >> 48) & 1}] [expr {$count >= $min_count}]
+    }
+}
+
+# Count 1 of the flat case: taken at 1, refused at 2.
+set table [table_with {0 {0 0 0 0 0 256 0} 4 {0 0 128 0 0 256 0}}]
+set czf::min_count 1
+expect "accept at 1" [format %016X [dict get [czf::evaluate $table {id 2 phi0 4 curv 0} {{0 0 0} {4 0 0}}] word]] 000119E200000002
+set czf::min_count 2
+expect "refused at 2" [format %016X [dict get [czf::evaluate $table {id 2 phi0 4 curv 0} {{0 0 0} {4 0 0}}] word]] 000019E200000002
+set czf::min_count 0
 
 puts "check_model: $checks checks, $failures failures"
 exit [expr {$failures != 0}]
