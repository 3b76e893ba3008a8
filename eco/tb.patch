eco/tb.patch : revision 1.1 testbench

--- a/tb/czf_tb.sv
+++ b/tb/czf_tb.sv
@@ -16,11 +16,14 @@
   localparam logic [11:0] ADDR_TRACK_COUNT  = 12'h003;
   localparam logic [11:0] ADDR_RESULT_COUNT = 12'h004;
   localparam logic [11:0] ADDR_DROP_COUNT   = 12'h005;
+  localparam logic [11:0] ADDR_MIN_COUNT    = 12'h006;
   localparam logic [11:0] ADDR_LAYER        = 12'h100;
 
-  localparam logic [31:0] ID_VALUE          = 32'h435A_0100;
+  localparam logic [31:0] ID_VALUE          = 32'h435A_0101;
   localparam logic [63:0] MASK_FULL         = 64'hFFFF_FFFF_FFFF_FFFF;
   localparam logic [63:0] MASK_ID_ONLY      = 64'hFFFF_0000_0000_00FF;
+  localparam logic [63:0] BIT_ACCEPT        = 64'h0001_0000_0000_0000;
+  localparam realtime     NEVER             = 1.0e18;
 
   localparam int          MAX_BEATS         = 8192;
   localparam int          MAX_TRACKS        = 1024;
@@ -362,9 +365,9 @@
     n_results   = 0;
     total_drops = 0;
     set_name     = name;
-    beats_path   = {"tests/cases/", name, ".beats"};
-    results_path = {"tests/cases/", name, ".results"};
-    layers_path  = {"tests/cases/", name, ".layers"};
+    beats_path   = {"build/eco/src/tests/cases/", name, ".beats"};
+    results_path = {"build/eco/src/tests/cases/", name, ".results"};
+    layers_path  = {"build/eco/src/tests/cases/", name, ".layers"};
     require_file(beats_path);
     require_file(results_path);
     require_file(layers_path);
@@ -415,13 +418,106 @@
     while (n_results < MAX_TRACKS && result_mem[n_results] != MASK_FULL) n_results++;
     if (n_results != n_tracks)
       abort_run($sformatf("set %s: %0d tracks but %0d results", name, n_tracks, n_results));
+    for (int i = 0; i < n_results; i++)
+      if (result_mem[i][48] !== 1'b1)
+        abort_run($sformatf("%s line %0d: result without the accept bit of MIN_COUNT 0", results_path, i));
     $display("NOTE set %s: %0d tracks, %0d beats, %0d hits to drop", name, n_tracks, n_beats, total_drops);
   endtask
 
   function automatic string result_text(logic [63:0] word);
-    return $sformatf("id=0x%02h z0=%0d cot=%0d count=%0d mask=0x%01h fit_ok=%0d reserved=0x%04h (0x%016h)",
+    return $sformatf("id=0x%02h z0=%0d cot=%0d count=%0d mask=0x%01h fit_ok=%0d accept=%0d reserved=0x%04h (0x%016h)",
                      word[7:0], $signed(word[23:8]), $signed(word[39:24]), word[42:40],
-                     word[46:43], word[47], word[63:48], word);
+                     word[46:43], word[47], word[48], word[63:49], word);
+  endfunction
+
+  // ---------------------------------------------------------------------------
+  // MIN_COUNT writes and the accept bit
+  // ---------------------------------------------------------------------------
+
+  // Each MIN_COUNT write is kept with the times at which its cfg_req and
+  // cfg_ack rose, so a result can be judged by when its res_valid rose.
+  logic [2:0]  min_count_base   = 3'd0;
+  realtime     min_write_req    [$];
+  realtime     min_write_ack    [$];
+  logic [2:0]  min_write_value  [$];
+  bit          min_write_open   = 1'b0;
+  realtime     cfg_ack_rise     = 0.0;
+  realtime     res_rise_time    = 0.0;
+  int          accept_seen      [0:7][0:4];
+
+  always @(posedge cfg_ack) cfg_ack_rise = $realtime;
+  always @(posedge res_valid) res_rise_time = $realtime;
+
+  function automatic void min_write_begin(logic [2:0] value);
+    min_write_req.push_back($realtime);
+    min_write_ack.push_back(NEVER);
+    min_write_value.push_back(value);
+    min_write_open = 1'b1;
+  endfunction
+
+  // A write acknowledged just ahead of rst_n was cleared by it
+  function automatic void min_write_acked();
+    if (!min_write_open) return;
+    min_write_open = 1'b0;
+    if (cfg_ack_rise < min_write_req[min_write_req.size() - 1]) begin
+      void'(min_write_req.pop_back());
+      void'(min_write_ack.pop_back());
+      void'(min_write_value.pop_back());
+      return;
+    end
+    min_write_ack[min_write_ack.size() - 1] = cfg_ack_rise;
+  endfunction
+
+  // A request cut by cfg_rst_n may or may not have been performed
+  function automatic void min_write_cut();
+    min_write_open = 1'b0;
+  endfunction
+
+  // rst_n clears MIN_COUNT, and a write not yet acknowledged is performed after it
+  function automatic void min_count_reset();
+    logic [2:0] pending;
+    bit         open;
+    open = min_write_open;
+    if (open) pending = min_write_value[min_write_value.size() - 1];
+    min_count_base = 3'd0;
+    min_write_req.delete();
+    min_write_ack.delete();
+    min_write_value.delete();
+    min_write_open = 1'b0;
+    if (open) min_write_begin(pending);
+  endfunction
+
+  function automatic logic [2:0] min_count_now();
+    logic [2:0] value;
+    value = min_count_base;
+    for (int i = 0; i < min_write_value.size(); i++) value = min_write_value[i];
+    return value;
+  endfunction
+
+  function automatic logic [1:0] accept_code(logic [2:0] count, logic [2:0] min_count);
+    return count >= min_count ? 2'b10 : 2'b01;
+  endfunction
+
+  // Accept values allowed for a result whose res_valid rose at rise, as a
+  // mask (bit 1 for accept 1, bit 0 for accept 0). certain is the
+  // MIN_COUNT value that applies, or -1 where the result rose inside a
+  // write's window and either value may apply.
+  function automatic logic [1:0] accept_allowed(logic [2:0] count, realtime rise, output int certain);
+    logic [2:0] value;
+    value   = min_count_base;
+    certain = -1;
+    for (int i = 0; i < min_write_req.size(); i++) begin
+      if (rise < min_write_req[i]) break;
+      if (rise <= min_write_ack[i]) return accept_code(count, value) | accept_code(count, min_write_value[i]);
+      value = min_write_value[i];
+    end
+    certain = int'(value);
+    return accept_code(count, value);
+  endfunction
+
+  function automatic void clear_accept_seen();
+    for (int m = 0; m < 8; m++)
+      for (int c = 0; c < 5; c++) accept_seen[m][c] = 0;
   endfunction
 
   // ---------------------------------------------------------------------------
@@ -460,11 +556,14 @@
   endfunction
 
   function automatic void commit_result(logic [63:0] word, longint unsigned edge_index,
-                                        longint unsigned rise_edge);
+                                        longint unsigned rise_edge, realtime rise_time);
     logic [63:0] value;
     logic [63:0] mask;
     int          track;
     string       name;
+    logic [2:0]  count;
+    logic [1:0]  allowed;
+    int          certain;
     results_taken++;
     if (results_timed == 0) first_result_edge = edge_index;
     last_result_edge = edge_index;
@@ -478,10 +577,25 @@
     mask  = expected_mask.pop_front();
     track = expected_track.pop_front();
     name  = expected_set.pop_front();
-    if ((word & mask) !== (value & mask))
+    if ((word & mask & ~BIT_ACCEPT) !== (value & mask & ~BIT_ACCEPT))
       fail($sformatf("set %s track %0d: expected %s, actual %s%s", name, track,
                      result_text(value), result_text(word),
                      mask == MASK_FULL ? "" : " (id and reserved bits compared)"));
+
+    // accept from the expected count, or from the result's own count
+    // where the count is not compared
+    count   = mask[42:40] == 3'b111 ? value[42:40] : word[42:40];
+    allowed = accept_allowed(count, rise_time, certain);
+    if (count > 3'd4) begin
+      fail($sformatf("set %s track %0d: count %0d out of range, %s", name, track, count, result_text(word)));
+    end else if (!(word[48] === 1'b1 && allowed[1]) && !(word[48] === 1'b0 && allowed[0])) begin
+      fail($sformatf("set %s track %0d: accept %0d with count %0d and MIN_COUNT %s, res_valid rose at %0.2f ns, %s",
+                     name, track, word[48], count,
+                     certain >= 0 ? $sformatf("%0d", certain) : "in a write's window",
+                     rise_time, result_text(word)));
+    end else if (certain >= 0) begin
+      accept_seen[certain][count]++;
+    end
   endfunction
 
   function automatic void clear_timing();
@@ -502,6 +616,8 @@
   logic [63:0] res_hold_data   = 64'h0;
   bit          res_valid_seen  = 1'b0;
   longint unsigned res_rise_edge = 0;
+  realtime     res_take_rise   = 0.0;
+  int          ready_grant     = 0;
   bit          trk_ready_seen  = 1'b0;
   bit          rst_since_neg   = 1'b0;
   bit          enable_requested = 1'b0;
@@ -538,7 +654,10 @@
       // Result ready for the coming edge
       case (ready_mode)
         READY_ALWAYS: res_ready = 1'b1;
-        READY_LOW:    res_ready = 1'b0;
+        READY_LOW: begin
+          res_ready = ready_grant > 0;
+          if (ready_grant > 0) ready_grant--;
+        end
         default: begin
           if (ready_left == 0) begin
             ready_left = 16 + rand_below(240);
@@ -562,6 +681,7 @@
       res_take       = res_valid && res_ready && rst_n;
       res_take_data  = res_data;
       res_take_edge  = cycle + 1;
+      res_take_rise  = res_rise_time;
       res_hold       = res_valid && !res_ready && rst_n;
       res_hold_data  = res_data;
       res_valid_seen = res_valid && rst_n;
@@ -582,7 +702,7 @@
         trk_pending      = trk_valid;
         trk_pending_beat = {trk_last, trk_data};
       end
-      if (res_take) commit_result(res_take_data, res_take_edge, res_rise_edge);
+      if (res_take) commit_result(res_take_data, res_take_edge, res_rise_edge, res_take_rise);
       if (acc_window && headers_taken - results_taken < acc_min_outstanding)
         acc_min_outstanding = headers_taken - results_taken;
     end
@@ -603,6 +723,7 @@
     results_taken    = 0;
     drops_expected   = 0;
     flush_expected();
+    min_count_reset();
     enable_requested = cfg_req && cfg_we && cfg_addr == ADDR_CONTROL && cfg_wdata[0];
     #0.01;
     if (armed_clk && trk_ready) fail("trk_ready did not fall at once with rst_n");
@@ -767,6 +888,7 @@
   // ---------------------------------------------------------------------------
 
   bit          requester_follows_reset = 1'b0;
+  bit          cut_new_data     = 1'b0;
   bit          req_cut          = 1'b0;
   bit          cfg_ack_seen     = 1'b0;
   bit          cfg_req_at_edge  = 1'b0;
@@ -814,6 +936,7 @@
     if (requester_follows_reset && cfg_req) begin
       cfg_req = 1'b0;
       req_cut = 1'b1;
+      if (cut_new_data) cfg_wdata = rand32();
     end
     #0.01;
     if (armed_cfg && cfg_ack) fail("cfg_ack did not fall at once with cfg_rst_n");
@@ -881,6 +1004,7 @@
       acc_min_outstanding = headers_taken - results_taken;
       acc_window          = 1'b1;
       if (port_write && port_addr == ADDR_CONTROL && port_wdata[0]) enable_requested = 1'b1;
+      if (port_write && port_addr == ADDR_MIN_COUNT) min_write_begin(port_wdata[2:0]);
 
       // Acknowledge
       waited = 0;
@@ -894,7 +1018,9 @@
       if (req_cut) begin
         acc_window  = 1'b0;
         port_status = ACC_CUT;
+        min_write_cut();
       end else begin
+        min_write_acked();
         port_rdata      = cfg_rdata;
         acc_ack_cycle   = cycle;
         acc_headers_ack = headers_taken;
@@ -918,13 +1044,14 @@
         end
         acc_end_cycle = cycle;
       end
-      idle_bus();
+      if (req_cut && cut_new_data) cfg_wdata = rand32();
+      else idle_bus();
       port_done = 1'b1;
     end
   end
 
   function automatic bit is_mapped(logic [11:0] addr);
-    return addr <= ADDR_DROP_COUNT || (addr >= ADDR_LAYER && addr < ADDR_LAYER + 64);
+    return addr <= ADDR_MIN_COUNT || (addr >= ADDR_LAYER && addr < ADDR_LAYER + 64);
   endfunction
 
   // Checks that hold for every read
@@ -935,6 +1062,8 @@
       fail($sformatf("ID: expected 0x%08h, actual 0x%08h", ID_VALUE, value));
     if (addr == ADDR_CONTROL && value[31:2] != 0)
       fail($sformatf("CONTROL: unused bits set, 0x%08h", value));
+    if (addr == ADDR_MIN_COUNT && value[31:3] != 0)
+      fail($sformatf("MIN_COUNT: unused bits set, 0x%08h", value));
     if (addr == ADDR_STATUS && (value[31:8] != 0 || value[3:2] != 0))
       fail($sformatf("STATUS: unused bits set, 0x%08h", value));
     if (addr == ADDR_STATUS && value[0] && acc_ack_cycle < release_edge + CLEAR_CYCLES)
@@ -1021,6 +1150,15 @@
     reg_write(ADDR_CONTROL, 32'h1);
   endtask
 
+  // Unused bits written at random
+  task automatic min_count_write(logic [2:0] value);
+    reg_write(ADDR_MIN_COUNT, (rand32() & 32'hFFFF_FFF8) | 32'(value));
+  endtask
+
+  task automatic min_count_check(string what);
+    reg_check(ADDR_MIN_COUNT, 32'(min_count_now()), what);
+  endtask
+
   task automatic wait_init_done();
     logic [31:0] value;
     value = 32'h0;
@@ -1128,20 +1266,111 @@
     wait_cycles(400);
     check_counters("after back-pressure");
     reg_check(ADDR_STATUS, 32'h1, "STATUS after back-pressure");
+
+    test_accept_window();
+    check_counters("after the accept window");
+    reg_check(ADDR_STATUS, 32'h1, "STATUS after the accept window");
+  endtask
+
+  // The held result is taken a stepped number of cycles after a MIN_COUNT
+  // write's cfg_req rises, so the next result rises within the write's
+  // window or after it
+  bit      probe_start = 1'b0;
+  bit      probe_busy  = 1'b0;
+  int      probe_delay = 0;
+  realtime probe_time  = 0.0;
+
+  initial begin : window_probe
+    forever begin
+      wait (probe_start);
+      probe_start = 1'b0;
+      @(posedge cfg_req);
+      repeat (probe_delay) @(negedge clk);
+      ready_grant = 1;
+      probe_time  = $realtime;
+      probe_busy  = 1'b0;
+    end
+  end
+
+  task automatic test_accept_window();
+    int          next_track;
+    int          rose_inside;
+    int          rose_after;
+    int          held;
+    logic [2:0]  count;
+    logic [2:0]  old_value;
+    logic [2:0]  new_value;
+    realtime     req_time;
+    realtime     held_rise;
+
+    load_set("random");
+    load_layers();
+    rose_inside = 0;
+    rose_after  = 0;
+    held        = 0;
+
+    // Four results waiting, the first one on the port
+    ready_mode  = READY_LOW;
+    ready_grant = 0;
+    send_background(0, 4, GAP_NONE);
+    next_track = 4;
+    wait_sender(2000, "accept window, filling the slots");
+    wait_cycles(800);
+    for (int step = 0; step < 40; step++) begin
+      if (!res_valid || expected_value.size() < 2)
+        abort_run($sformatf("accept window step %0d: %0d results waiting, res_valid %0d",
+                            step, expected_value.size(), res_valid));
+
+      // New value that turns the next result's accept over
+      count     = expected_value[1][42:40];
+      old_value = min_count_now();
+      if (count >= old_value) new_value = count + 3'(1 + rand_below(7 - int'(count)));
+      else new_value = 3'(rand_below(int'(count) + 1));
+      held_rise   = res_rise_time;
+      probe_delay = step;
+      probe_busy  = 1'b1;
+      probe_start = 1'b1;
+      min_count_write(new_value);
+      req_time = min_write_req[min_write_req.size() - 1];
+      wait (!probe_busy);
+      wait_cycles(4);
+      if (held_rise < req_time && probe_time > cfg_ack_rise) held++;
+      if (res_rise_time >= req_time && res_rise_time <= cfg_ack_rise) rose_inside++;
+      if (res_rise_time > cfg_ack_rise) rose_after++;
+      send_background(next_track, 1, GAP_NONE);
+      next_track++;
+      wait_cycles(150);
+    end
+    $display("NOTE accept window: %0d results held through a whole write, next result rose within the window %0d times, after it %0d times",
+             held, rose_inside, rose_after);
+    if (held == 0 || rose_inside == 0 || rose_after == 0)
+      fail("accept window: the stepped takes missed a part of the window");
+
+    // Random writes against random back-pressure
+    ready_mode = READY_RANDOM;
+    send_background(next_track, 24, GAP_RANDOM);
+    while (sender_busy || expected_value.size() != 0) begin
+      wait_cycles(rand_below(60));
+      min_count_write(3'(rand_below(8)));
+    end
+    ready_mode = READY_ALWAYS;
+    wait_cycles(400);
+    min_count_check("MIN_COUNT after the random writes");
   endtask
 
   // Register map
   task automatic test_registers();
     logic [31:0] value;
     logic [31:0] shadow [0:63];
-    logic [11:0] unmapped [0:22];
+    logic [11:0] unmapped [0:29];
     logic [31:0] last_tracks;
     logic [31:0] last_results;
     int          base;
 
-    unmapped = '{12'h006, 12'h007, 12'h008, 12'h00F, 12'h010, 12'h020, 12'h040, 12'h080,
-                 12'h0FF, 12'h140, 12'h17F, 12'h180, 12'h1FF, 12'h200, 12'h300, 12'h301,
-                 12'h400, 12'h500, 12'h800, 12'h801, 12'h802, 12'h900, 12'hFFF};
+    unmapped = '{12'h007, 12'h008, 12'h00E, 12'h00F, 12'h010, 12'h016, 12'h020, 12'h026,
+                 12'h040, 12'h046, 12'h080, 12'h086, 12'h0FF, 12'h140, 12'h17F, 12'h180,
+                 12'h1FF, 12'h200, 12'h206, 12'h300, 12'h301, 12'h400, 12'h406, 12'h500,
+                 12'h800, 12'h801, 12'h802, 12'h806, 12'h900, 12'hFFF};
     load_set("workload");
     release_start_resets();
 
@@ -1153,6 +1382,7 @@
     reg_check(ADDR_TRACK_COUNT, 32'h0, "TRACK_COUNT after reset");
     reg_check(ADDR_RESULT_COUNT, 32'h0, "RESULT_COUNT after reset");
     reg_check(ADDR_DROP_COUNT, 32'h0, "DROP_COUNT after reset");
+    reg_check(ADDR_MIN_COUNT, 32'h0, "MIN_COUNT after reset");
     for (int i = 0; i < 64; i += 9) reg_check(ADDR_LAYER + 12'(i), 32'h0, "layer table after reset");
     reg_check(ADDR_STATUS, 32'h1, "STATUS after the memory clear");
 
@@ -1176,6 +1406,33 @@
     reg_write(ADDR_CONTROL, 32'h0);
     reg_check(ADDR_CONTROL, 32'h0, "CONTROL zero");
 
+    // MIN_COUNT, every value
+    for (int v = 0; v < 8; v++) begin
+      min_count_write(3'(v));
+      reg_check(ADDR_MIN_COUNT, 32'(v), "MIN_COUNT read-back");
+    end
+    reg_write(ADDR_MIN_COUNT, 32'hFFFF_FFFF);
+    reg_check(ADDR_MIN_COUNT, 32'h7, "MIN_COUNT all ones");
+    reg_write(ADDR_MIN_COUNT, 32'hFFFF_FFF8);
+    reg_check(ADDR_MIN_COUNT, 32'h0, "MIN_COUNT after writing unused bits");
+    reg_check(ADDR_CONTROL, 32'h0, "CONTROL after MIN_COUNT writes");
+
+    // MIN_COUNT against the other registers
+    reg_write(ADDR_MIN_COUNT, 32'h5);
+    reg_write(ADDR_CONTROL, 32'hFFFF_FFFF);
+    reg_check(ADDR_MIN_COUNT, 32'h5, "MIN_COUNT after a CONTROL write");
+    reg_check(ADDR_CONTROL, 32'h3, "CONTROL after a MIN_COUNT write");
+    reg_write(ADDR_CONTROL, 32'h0);
+    reg_check(ADDR_MIN_COUNT, 32'h5, "MIN_COUNT after CONTROL zero");
+    reg_write(ADDR_MIN_COUNT, 32'h2);
+    for (int a = 0; a <= 5; a++) begin
+      if (a == 1) continue;
+      reg_write(12'(a), 32'hFFFF_FFFF);
+    end
+    reg_check(ADDR_MIN_COUNT, 32'h2, "MIN_COUNT after writes to read-only registers");
+    reg_check(ADDR_ID, ID_VALUE, "ID after a write of ones");
+    reg_check(ADDR_CONTROL, 32'h0, "CONTROL after writes to read-only registers");
+
     // Layer table, every bit both ways
     for (int pass = 0; pass < 2; pass++) begin
       for (int i = 0; i < 64; i++) begin
@@ -1186,7 +1443,8 @@
         reg_check(ADDR_LAYER + 12'(i), layer_value(shadow[i], i), "layer table read-back");
     end
 
-    // Unmapped addresses
+    // Unmapped addresses, MIN_COUNT set
+    reg_write(ADDR_MIN_COUNT, 32'h7);
     foreach (unmapped[k]) begin
       reg_check(unmapped[k], 32'h0, "unmapped read");
       reg_write(unmapped[k], rand32() | 32'h1);
@@ -1196,6 +1454,7 @@
       reg_check(ADDR_LAYER + 12'(i), layer_value(shadow[i], i), "layer table after unmapped writes");
     reg_check(ADDR_CONTROL, 32'h0, "CONTROL after unmapped writes");
     reg_check(ADDR_STATUS, 32'h1, "STATUS after unmapped writes");
+    reg_check(ADDR_MIN_COUNT, 32'h7, "MIN_COUNT after unmapped writes");
 
     // Request held high long after the acknowledge
     reg_read(ADDR_ID, value, 300);
@@ -1237,7 +1496,8 @@
     reg_check(ADDR_STATUS, 32'h1, "STATUS after the stall");
     check_counters("after the stall");
 
-    // Counters read while counting
+    // Counters read while counting, count 4 at MIN_COUNT 4
+    reg_write(ADDR_MIN_COUNT, 32'h4);
     last_tracks  = headers_taken;
     last_results = results_taken;
     ready_mode   = READY_RANDOM;
@@ -1262,8 +1522,10 @@
     wait_cycles(200);
     check_counters("after counting");
 
-    // Clear holds the counters at zero
+    // Clear holds the counters at zero, MIN_COUNT stays
+    reg_write(ADDR_MIN_COUNT, 32'h5);
     reg_write(ADDR_CONTROL, 32'h3);
+    reg_check(ADDR_MIN_COUNT, 32'h5, "MIN_COUNT with CONTROL.clear");
     reg_check(ADDR_TRACK_COUNT, 32'h0, "TRACK_COUNT with CONTROL.clear");
     reg_check(ADDR_RESULT_COUNT, 32'h0, "RESULT_COUNT with CONTROL.clear");
     reg_check(ADDR_DROP_COUNT, 32'h0, "DROP_COUNT with CONTROL.clear");
@@ -1276,6 +1538,7 @@
     reg_check(ADDR_TRACK_COUNT, 32'h0, "TRACK_COUNT with CONTROL.clear after traffic");
     reg_check(ADDR_RESULT_COUNT, 32'h0, "RESULT_COUNT with CONTROL.clear after traffic");
     reg_write(ADDR_CONTROL, 32'h1);
+    reg_check(ADDR_MIN_COUNT, 32'h5, "MIN_COUNT after the counter clear");
     base = headers_taken;
     send_tracks(36, 6, GAP_NONE);
     wait_results(4000, "registers, after clear");
@@ -1283,13 +1546,28 @@
     reg_check(ADDR_TRACK_COUNT, 32'(headers_taken - base), "TRACK_COUNT after clear");
     reg_check(ADDR_RESULT_COUNT, 32'(headers_taken - base), "RESULT_COUNT after clear");
 
+    // Pause within traffic, MIN_COUNT stays
+    send_background(42, 6, GAP_NONE);
+    wait_headers(headers_taken + 2, 2000, "registers, before the pause");
+    reg_write(ADDR_CONTROL, 32'h0);
+    reg_check(ADDR_MIN_COUNT, 32'h5, "MIN_COUNT during the pause");
+    wait_cycles(300);
+    reg_write(ADDR_CONTROL, 32'h1);
+    reg_check(ADDR_MIN_COUNT, 32'h5, "MIN_COUNT after the pause");
+    wait_sender(4000, "registers, after the pause");
+    wait_results(4000, "registers, after the pause");
+    wait_cycles(200);
+
     // Drops, with the malformed set
     wait_idle("registers");
     headers_taken  = 0;
     results_taken  = 0;
     drops_expected = 0;
+    reg_write(ADDR_MIN_COUNT, 32'h2);
     reg_write(ADDR_CONTROL, 32'h3);
+    reg_check(ADDR_MIN_COUNT, 32'h2, "MIN_COUNT with CONTROL.clear, before the malformed set");
     reg_write(ADDR_CONTROL, 32'h1);
+    reg_check(ADDR_MIN_COUNT, 32'h2, "MIN_COUNT after the counter clear, before the malformed set");
     load_set("malformed");
     load_layers();
     send_tracks(0, n_tracks, GAP_NONE);
@@ -1297,6 +1575,61 @@
     wait_cycles(200);
     check_counters("after malformed tracks");
     reg_check(ADDR_STATUS, 32'h1, "STATUS at the end");
+
+    // Test mode, scan_en low
+    // Test mode only bypasses the reset synchronizers, so with both resets
+    // high the ports behave as in functional mode.
+    test_mode = 1'b1;
+    reg_check(ADDR_ID, ID_VALUE, "ID in test mode");
+    min_count_write(3'd3);
+    min_count_check("MIN_COUNT written in test mode");
+    reg_check(ADDR_LAYER + 12'd5, layer_value(layer_mem[5], 5), "layer word read in test mode");
+    send_tracks(0, n_tracks, GAP_NONE);
+    wait_results(400 * n_tracks + 2000, "registers, malformed tracks in test mode");
+    reset_pulse(1'b0, 1'b1, reset_time($realtime, 1'b0, 1'b1));
+    reg_check(ADDR_ID, ID_VALUE, "first access after cfg_rst_n in test mode");
+    min_count_check("MIN_COUNT after cfg_rst_n in test mode");
+    test_mode = 1'b0;
+    reg_check(ADDR_CONTROL, 32'h1, "CONTROL after test mode");
+    wait_cycles(200);
+    check_counters("after test mode");
+  endtask
+
+  // Every MIN_COUNT value against one track of each count in the set
+  task automatic accept_sweep(string name);
+    int         pick [0:4];
+    int         start;
+    int         t;
+    int         missing;
+    logic [2:0] count;
+    string      counts;
+
+    clear_accept_seen();
+    for (int m = 0; m < 8; m++) begin
+      min_count_write(3'(m));
+      reg_check(ADDR_MIN_COUNT, 32'(m), {name, ", MIN_COUNT in the accept sweep"});
+      for (int c = 0; c < 5; c++) pick[c] = -1;
+      start = rand_below(n_tracks);
+      for (int i = 0; i < n_tracks; i++) begin
+        t     = (start + i) % n_tracks;
+        count = result_mem[t][42:40];
+        if (count <= 3'd4 && pick[count] < 0) pick[count] = t;
+      end
+      for (int c = 0; c < 5; c++)
+        if (pick[c] >= 0) send_tracks(pick[c], 1, GAP_NONE);
+      wait_results(4000, {name, ", accept sweep"});
+    end
+
+    missing = 0;
+    for (int m = 0; m < 8; m++)
+      for (int c = 0; c < 5; c++)
+        if (pick[c] >= 0 && accept_seen[m][c] == 0) missing++;
+    if (missing != 0) fail($sformatf("set %s: %0d pairs of MIN_COUNT and count not reached", name, missing));
+    counts = "";
+    for (int c = 0; c < 5; c++)
+      if (pick[c] >= 0) counts = {counts, $sformatf(" %0d", c)};
+    $display("NOTE set %s: accept checked for MIN_COUNT 0 to 7 against counts%s", name, counts);
+    min_count_write(3'd0);
   endtask
 
   // One case set, twice
@@ -1320,10 +1653,90 @@
     wait_results(2000 * n_tracks + 2000, {name, ", second pass"});
     ready_mode = READY_ALWAYS;
     wait_cycles(400);
+    accept_sweep(name);
+    wait_cycles(300);
     check_counters({"after set ", name});
     reg_check(ADDR_STATUS, 32'h1, {"STATUS after set ", name});
   endtask
 
+  // ---------------------------------------------------------------------------
+  // Hand-built tracks
+  // ---------------------------------------------------------------------------
+
+  // With KZ 256 and every other constant but S0 and W0 zero, a hit on wire
+  // 0 with drift 0 in a track with phi0 0 and curv 0 has s = S0 and
+  // zL = zR = -W0. The expected words are those of the reference model.
+  function automatic void geometry_layer(int layer, int s, int z);
+    layer_mem[4 * layer]     = 32'(s) & 32'h0000_FFFF;
+    layer_mem[4 * layer + 1] = 32'(-z) & 32'h0000_FFFF;
+    layer_mem[4 * layer + 2] = 32'h0100_0000;
+    layer_mem[4 * layer + 3] = 32'h0;
+  endfunction
+
+  // Three hits, layers one hex digit each from hit 0 up
+  function automatic void geometry_track(logic [7:0] id, logic [11:0] layers, logic [63:0] result);
+    track_first[n_tracks] = n_beats;
+    track_beats[n_tracks] = 4;
+    track_drops[n_tracks] = 0;
+    result_mem[n_tracks]  = result;
+    beat_mem[n_beats]     = {4'h0, 24'h0, id};
+    for (int h = 0; h < 3; h++)
+      beat_mem[n_beats + 1 + h] = {3'h0, h == 2, 28'h0, layers[4 * h +: 4]};
+    n_beats  += 4;
+    n_tracks += 1;
+  endfunction
+
+  task automatic load_geometry();
+    for (int i = 0; i < MAX_BEATS; i++) beat_mem[i] = 36'hF_FFFF_FFFF;
+    for (int i = 0; i < MAX_TRACKS; i++) result_mem[i] = MASK_FULL;
+    for (int i = 0; i < 64; i++) layer_mem[i] = 32'h0;
+    set_name = "geometry";
+    n_tracks = 0;
+    n_beats  = 0;
+
+    geometry_layer(0, 32000, 0);
+    geometry_layer(1, -4096, 0);
+    geometry_layer(2, 24000, 0);
+    geometry_layer(4, 24000, 20000);
+    geometry_layer(5, 0, 1950);
+    geometry_layer(6, 0, 150);
+    geometry_layer(7, 24000, -20000);
+    geometry_layer(8, 20000, 30000);
+    geometry_layer(9, 0, 1980);
+    geometry_layer(10, 0, 180);
+    geometry_layer(11, 20000, -30000);
+    geometry_layer(13, 24000, -5000);
+
+    // fit z0 out of range, cot -2.5 and 2.5
+    geometry_track(8'hC0, 12'h840, 64'h0001_39FD_000B_C0C0);
+    geometry_track(8'hC3, 12'hB70, 64'h0001_39E1_000C_C0C3);
+
+    // The hit with s -4096 comes last. Its votes in columns c and c + 16
+    // of one bank fall 32 bins apart, two cycles after each other, into
+    // words on which the other two hits have voted.
+    geometry_track(8'hC1, 12'h195, 64'h0001_BB0F_5A07_ADC1);
+    geometry_track(8'hC2, 12'h1A6, 64'h0001_BB01_4A00_A5C2);
+
+    // equal s in every superlayer, so D is zero
+    geometry_track(8'hC4, 12'h2D4, 64'h0001_59F5_000C_C0C4);
+    $display("NOTE set geometry: %0d tracks, %0d beats", n_tracks, n_beats);
+  endtask
+
+  task automatic test_geometry();
+    load_geometry();
+    load_layers();
+    ready_mode = READY_ALWAYS;
+    for (int t = 0; t < n_tracks; t++) begin
+      wait_cycles(5 + rand_below(40));
+      send_tracks(t, 1, GAP_NONE);
+      wait_results(2000, "geometry, lone");
+    end
+    send_tracks(0, n_tracks, GAP_NONE);
+    wait_results(400 * n_tracks + 2000, "geometry, back to back");
+    wait_cycles(300);
+    check_counters("after the geometry tracks");
+  endtask
+
   // Layer table written against a track in flight
   task automatic test_swap();
     load_set("swap");
@@ -1378,6 +1791,7 @@
       fail($sformatf("STATUS read across the start-up reset: expected 0x00000000, actual 0x%08h", status_value));
     wait_init_done();
     reg_check(ADDR_CONTROL, 32'h0, "CONTROL after start-up");
+    reg_check(ADDR_MIN_COUNT, 32'h0, "MIN_COUNT after start-up");
     for (int i = 0; i < 64; i += 7) reg_check(ADDR_LAYER + 12'(i), 32'h0, "layer table after start-up");
     load_layers();
     ready_mode = READY_RANDOM;
@@ -1386,6 +1800,7 @@
     wait_results(8000, "resets, start-up traffic");
 
     // rst_n alone in mid-traffic
+    min_count_write(3'(4 + rand_below(4)));
     send_background(next_track, 12, GAP_NONE);
     next_track += 12;
     wait_headers(headers_taken + 3, 4000, "resets, before rst_n alone");
@@ -1403,6 +1818,7 @@
     reg_check(ADDR_TRACK_COUNT, 32'h0, "TRACK_COUNT after rst_n alone");
     reg_check(ADDR_RESULT_COUNT, 32'h0, "RESULT_COUNT after rst_n alone");
     reg_check(ADDR_DROP_COUNT, 32'h0, "DROP_COUNT after rst_n alone");
+    reg_check(ADDR_MIN_COUNT, 32'h0, "MIN_COUNT after rst_n alone");
     for (int i = 0; i < 64; i++)
       reg_check(ADDR_LAYER + 12'(i), i == layer_word ? layer_value(layer_data, i) : 32'h0,
                 "layer table after rst_n alone, with one write in the first cycle");
@@ -1415,6 +1831,7 @@
     // rst_n at stepped points of a track, votes or a scan in flight
     for (int k = 0; k < 6; k++) begin
       ready_mode = READY_RANDOM;
+      min_count_write(3'(1 + rand_below(7)));
       send_background(next_track, 4, GAP_NONE);
       next_track += 4;
       wait_headers(headers_taken + 1, 4000, "resets, before a stepped rst_n");
@@ -1424,6 +1841,12 @@
       pulse_send_count = 3;
       next_track      += 3;
       reset_pulse(1'b1, 1'b0, reset_time($realtime, 1'b1, 1'b0));
+      if (k % 2 == 0) begin
+        reg_check(ADDR_MIN_COUNT, 32'h0, "MIN_COUNT read in the first cycle after rst_n alone");
+      end else begin
+        min_count_write(3'(1 + rand_below(7)));
+        min_count_check("MIN_COUNT written in the first cycle after rst_n alone");
+      end
       wait_init_done();
       load_layers();
       enable_block();
@@ -1435,9 +1858,10 @@
     check_counters("after stepped rst_n pulses");
 
     // cfg_rst_n alone in mid-transfer, traffic goes on
+    min_count_write(3'(1 + rand_below(7)));
     send_background(next_track, 10, GAP_RANDOM);
     next_track += 10;
-    for (int k = 0; k < 6; k++) begin
+    for (int k = 0; k < 8; k++) begin
       requester_follows_reset = k % 2 == 0;
       inject_reset(AT_REQ, 0.01 * rand_below(20000), 1'b0, 1'b1);
       if (k < 2) cfg_access(1'b0, ADDR_ID, 32'h0, 0, value, status);
@@ -1452,9 +1876,16 @@
       if (!requester_follows_reset && status != ACC_ACKED)
         fail("request held through cfg_rst_n was not performed");
       requester_follows_reset = 1'b0;
+      if (k == 6) begin
+        min_count_check("MIN_COUNT read in the first cycle after cfg_rst_n alone");
+      end else if (k == 7) begin
+        min_count_write(3'(1 + rand_below(7)));
+        min_count_check("MIN_COUNT written in the first cycle after cfg_rst_n alone");
+      end
       reg_check(ADDR_ID, ID_VALUE, "first access after cfg_rst_n");
     end
     reg_check(ADDR_CONTROL, 32'h1, "CONTROL after cfg_rst_n");
+    min_count_check("MIN_COUNT after cfg_rst_n");
     wait_sender(20000, "resets, across cfg_rst_n");
     wait_results(20000, "resets, across cfg_rst_n");
     ready_mode = READY_ALWAYS;
@@ -1481,6 +1912,7 @@
     reg_check(ADDR_STATUS, 32'h0, "STATUS after both resets");
     wait_init_done();
     reg_check(ADDR_CONTROL, 32'h0, "CONTROL after both resets");
+    reg_check(ADDR_MIN_COUNT, 32'h0, "MIN_COUNT after both resets");
     reg_check(ADDR_RESULT_COUNT, 32'h0, "RESULT_COUNT after both resets");
     for (int i = 1; i < 64; i += 5) reg_check(ADDR_LAYER + 12'(i), 32'h0, "layer table after both resets");
     load_layers();
@@ -1502,6 +1934,10 @@
     wait_injector();
     reg_check(ADDR_LAYER + 12'd9, 32'h0, "write held across rst_n after cfg_ack was repeated");
     reg_check(ADDR_ID, ID_VALUE, "read after a write held across rst_n");
+    inject_reset(AT_ACK, (2 + rand_below(30)) * clk_period, 1'b1, 1'b0);
+    cfg_access(1'b1, ADDR_MIN_COUNT, 32'h0000_0006, 40, value, status);
+    wait_injector();
+    reg_check(ADDR_MIN_COUNT, 32'h0, "MIN_COUNT write held across rst_n after cfg_ack was repeated");
 
     // rst_n during the memory clear, then enable and a header at once
     reset_pulse(1'b1, 1'b0, reset_time($realtime, 1'b1, 1'b0));
@@ -1520,6 +1956,7 @@
     wait_cycles(300);
     check_counters("at the end of resets");
     reg_check(ADDR_STATUS, 32'h1, "STATUS at the end of resets");
+    reg_check(ADDR_MIN_COUNT, 32'h0, "MIN_COUNT at the end of resets");
   endtask
 
   // Resets in every phase of a register transfer
@@ -1552,6 +1989,7 @@
     int          phase_count [0:3];
     int          steps;
     realtime     cut_at;
+    int          performed;
 
     release_start_resets();
     reg_read(ADDR_ID, value);
@@ -1651,6 +2089,34 @@
     end
     $display("NOTE sweep: resets with the port idle %0d, with cfg_ack falling %0d, before cfg_ack %0d, with cfg_ack and cfg_req high %0d",
              phase_count[0], phase_count[1], phase_count[2], phase_count[3]);
+
+    // Cut writes, new data on the bus
+    // The reset requester keeps cfg_we and cfg_addr but changes cfg_wdata at
+    // once, so a write that crossed to clk must still land whole or not at all.
+    performed = 0;
+    for (int k = 0; k < 128; k++) begin
+      word      = rand_below(16) * 4 + rand_below(3);
+      addr      = ADDR_LAYER + 12'(word);
+      old_value = rand32() | 32'h1;
+      new_value = ~old_value;
+      offset    = 0.45 * k + 0.01 * rand_below(45);
+      reg_write(addr, old_value);
+      requester_follows_reset = 1'b1;
+      cut_new_data            = 1'b1;
+      inject_reset(AT_REQ, offset, 1'b0, 1'b1);
+      cfg_access(1'b1, addr, new_value, 0, value, status);
+      wait_injector();
+      requester_follows_reset = 1'b0;
+      cut_new_data            = 1'b0;
+      cut_at = assert_time - acc_req_time;
+      reg_check(ADDR_ID, ID_VALUE, "first access after a write cut with new data on the bus");
+      reg_read(addr, back);
+      if (back === new_value) performed++;
+      else if (back !== old_value)
+        fail($sformatf("write cut %0.2f ns after cfg_req, new data on the bus: word 0x%03h reads 0x%08h, neither 0x%08h nor 0x%08h",
+                       cut_at, addr, back, old_value, new_value));
+    end
+    $display("NOTE cut writes with new data on the bus: %0d of 128 performed", performed);
     reg_check(ADDR_ID, ID_VALUE, "ID after the sweep");
     reg_check(ADDR_CONTROL, 32'h0, "CONTROL after the sweep");
   endtask
@@ -1755,6 +2221,7 @@
   initial begin : run_sets
     wait (test_id == 7);
     test_set(test_name, 1'b0);
+    if (test_name == "range") test_geometry();
     finish_run();
   end
 
