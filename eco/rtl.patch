eco/rtl.patch : revision 1.1 RTL, MIN_COUNT register and accept bit

--- a/rtl/caulk_zf.v
+++ b/rtl/caulk_zf.v
@@ -117,6 +117,7 @@
     wire [31:0] port_rdata;
 
     wire        ctl_enable;
+    wire [2:0]  min_count;
     wire        lt_we;
     wire        lt_re;
     wire [5:0]  lt_addr;
@@ -164,6 +165,7 @@
         .res_pulse  (res_pulse),
         .drop_pulse (drop_pulse),
         .ctl_enable (ctl_enable),
+        .min_count  (min_count),
         .lt_we      (lt_we),
         .lt_re      (lt_re),
         .lt_addr    (lt_addr),
@@ -587,7 +589,8 @@
         .res_data  (res_data),
         .free_we   (free_we),
         .free_slot (free_slot),
-        .res_pulse (res_pulse)
+        .res_pulse (res_pulse),
+        .min_count (min_count)
     );
 
 endmodule
--- a/rtl/czf_cfg_regs.v
+++ b/rtl/czf_cfg_regs.v
@@ -20,6 +20,7 @@
     input  wire        res_pulse,
     input  wire        drop_pulse,
     output reg         ctl_enable,
+    output reg  [2:0]  min_count,
 
     output wire        lt_we,
     output wire        lt_re,
@@ -28,7 +29,7 @@
     input  wire [31:0] lt_rdata
 );
 
-    localparam [31:0] BLOCK_ID = 32'h435A0100;
+    localparam [31:0] BLOCK_ID = 32'h435A0101;
 
     localparam [11:0] ADDR_ID           = 12'h000;
     localparam [11:0] ADDR_CONTROL      = 12'h001;
@@ -36,6 +37,7 @@
     localparam [11:0] ADDR_TRACK_COUNT  = 12'h003;
     localparam [11:0] ADDR_RESULT_COUNT = 12'h004;
     localparam [11:0] ADDR_DROP_COUNT   = 12'h005;
+    localparam [11:0] ADDR_MIN_COUNT    = 12'h006;
     localparam [5:0]  PAGE_LAYER        = 6'h04;
 
     wire        req_sync;
@@ -124,6 +126,7 @@
             ADDR_TRACK_COUNT:  read_value = track_count;
             ADDR_RESULT_COUNT: read_value = result_count;
             ADDR_DROP_COUNT:   read_value = drop_count;
+            ADDR_MIN_COUNT:    read_value = {29'd0, min_count};
             default:           read_value = 32'd0;
         endcase
     end
@@ -150,6 +153,16 @@
         end
     end
 
+    // minimum superlayer count
+    // Kept apart from CONTROL, so that a pause or a counter clear leaves it.
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            min_count <= 3'd0;
+        end else if (write && req_addr == ADDR_MIN_COUNT) begin
+            min_count <= req_wdata[2:0];
+        end
+    end
+
     // counters
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
--- a/rtl/czf_res_out.v
+++ b/rtl/czf_res_out.v
@@ -18,10 +18,13 @@
 
     output reg         free_we,
     output reg  [1:0]  free_slot,
-    output reg         res_pulse
+    output reg         res_pulse,
+
+    input  wire [2:0]  min_count
 );
 
     reg  [47:0] result_q;
+    reg         accept;
     reg  [1:0]  take_slot;
     wire        take;
 
@@ -48,8 +51,17 @@
         end
     end
 
+    // accept, fixed when res_valid rises and held under back-pressure
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            accept <= 1'b0;
+        end else if (take) begin
+            accept <= (rs_word[42:40] >= min_count);
+        end
+    end
+
     // reserved bits
-    assign res_data = {16'd0, result_q};
+    assign res_data = {15'd0, accept, result_q};
 
     // slot release in order
     always @(posedge clk or negedge rst_n) begin
