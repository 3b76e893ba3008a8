// =============================================================================
// czf_tb.sv : Caulk-ZF self-checking top-level testbench
// =============================================================================

`timescale 1ns / 1ps

module czf_tb;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CONTROL      = 12'h001;
  localparam logic [11:0] ADDR_STATUS       = 12'h002;
  localparam logic [11:0] ADDR_TRACK_COUNT  = 12'h003;
  localparam logic [11:0] ADDR_RESULT_COUNT = 12'h004;
  localparam logic [11:0] ADDR_DROP_COUNT   = 12'h005;
  localparam logic [11:0] ADDR_LAYER        = 12'h100;

  localparam logic [31:0] ID_VALUE          = 32'h435A_0100;
  localparam logic [63:0] MASK_FULL         = 64'hFFFF_FFFF_FFFF_FFFF;
  localparam logic [63:0] MASK_ID_ONLY      = 64'hFFFF_0000_0000_00FF;

  localparam int          MAX_BEATS         = 8192;
  localparam int          MAX_TRACKS        = 1024;
  localparam int          INTERVAL_LIMIT    = 192;
  localparam longint      LATENCY_LIMIT     = 288;
  localparam longint      CLEAR_CYCLES      = 256;
  localparam longint      INIT_LIMIT        = 400;
  localparam real         CFG_PERIOD        = 20.0;

  localparam int          READY_ALWAYS      = 0;
  localparam int          READY_LOW         = 1;
  localparam int          READY_RANDOM      = 2;

  localparam int          GAP_NONE          = 0;
  localparam int          GAP_RANDOM        = 1;
  localparam int          GAP_SLOW          = 2;

  localparam int          ACC_ACKED         = 0;
  localparam int          ACC_CUT           = 1;
  localparam int          ACC_TIMEOUT       = 2;

  // ---------------------------------------------------------------------------
  // Ports and design
  // ---------------------------------------------------------------------------

  logic        clk       = 1'b0;
  logic        rst_n     = 1'b1;
  logic        cfg_clk   = 1'b0;
  logic        cfg_rst_n = 1'b1;
  logic        trk_valid = 1'b0;
  wire         trk_ready;
  logic        trk_last  = 1'b0;
  logic [31:0] trk_data  = 32'h0;
  wire         res_valid;
  logic        res_ready = 1'b0;
  wire  [63:0] res_data;
  logic        cfg_req   = 1'b0;
  logic        cfg_we    = 1'b0;
  logic [11:0] cfg_addr  = 12'h0;
  logic [31:0] cfg_wdata = 32'h0;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;
  logic        test_mode = 1'b0;
  logic        scan_en   = 1'b0;
  logic [15:0] scan_in   = 16'h0;
  wire  [15:0] scan_out;

  caulk_zf dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .trk_valid (trk_valid),
    .trk_ready (trk_ready),
    .trk_last  (trk_last),
    .trk_data  (trk_data),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data),
    .cfg_req   (cfg_req),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Run state
  // ---------------------------------------------------------------------------

  string       test_name     = "workload";
  int          seed          = 1;
  real         clk_period    = 7.3;
  real         clk_phase     = 1.0;
  real         cfg_phase     = 3.0;
  real         watchdog_ns   = 2.0e5;
  int          fail_count    = 0;
  string       first_failure = "";
  logic [31:0] prng          = 32'h2545_F491;
  bit          armed_clk     = 1'b0;
  bit          armed_cfg     = 1'b0;
  int          test_id       = 0;
  bit          clocks_go     = 1'b0;

  longint unsigned cycle        = 0;
  longint unsigned release_edge = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Failure report and end of run
  function automatic void fail(string message);
    fail_count++;
    if (fail_count == 1) first_failure = message;
    if (fail_count <= 40) $display("FAIL %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (fail_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failed checks, first: %s", fail_count, first_failure);
    $finish;
  endtask

  task automatic abort_run(string message);
    fail(message);
    finish_run();
  endtask

  // Pseudo-random numbers from +seed
  function automatic logic [31:0] rand32();
    prng = prng ^ (prng << 13);
    prng = prng ^ (prng >> 17);
    prng = prng ^ (prng << 5);
    return prng;
  endfunction

  function automatic int rand_below(int limit);
    return int'(rand32() % limit);
  endfunction

  // Watchdog
  initial begin : watchdog
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns)
        abort_run($sformatf("watchdog: test %s still running at %0.0f ns", test_name, $realtime));
      if (fail_count >= 200)
        abort_run("too many failures");
    end
  end

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  // Reset edges stay 0.25 ns clear of every clock edge, so a zero-delay
  // netlist sees no race between a reset and a clock.
  function automatic bit edge_clear(realtime t);
    real half;
    real offset;
    half   = clk_period / 2.0;
    offset = t - clk_phase;
    offset = offset - half * $floor(offset / half);
    if (offset < 0.25 || half - offset < 0.25) return 1'b0;
    offset = t - cfg_phase;
    offset = offset - (CFG_PERIOD / 2.0) * $floor(offset / (CFG_PERIOD / 2.0));
    if (offset < 0.25 || CFG_PERIOD / 2.0 - offset < 0.25) return 1'b0;
    return 1'b1;
  endfunction

  function automatic realtime reset_time(realtime earliest, bit use_rst, bit use_cfg);
    realtime t;
    bit      clear;
    real     ends [0:2];
    t       = earliest;
    ends[0] = 0.0;
    ends[1] = use_rst ? 8.0 * clk_period : 0.0;
    ends[2] = use_cfg ? 8.0 * CFG_PERIOD : 0.0;
    for (int i = 0; i < 10000; i++) begin
      clear = 1'b1;
      for (int k = 0; k < 3; k++) clear = clear && edge_clear(t + ends[k]);
      if (clear) return t;
      t = t + 0.05;
    end
    return t;
  endfunction

  task automatic wait_until(realtime t);
    if (t > $realtime) #(t - $realtime);
  endtask

  // Reset pulses of exactly the minimum length
  bit      ack_at_assert    = 1'b0;
  bit      req_at_assert    = 1'b0;
  realtime assert_time      = 0.0;
  bit      pulse_send       = 1'b0;
  int      pulse_send_first = 0;
  int      pulse_send_count = 0;

  // The track sender can start in the first cycle after rst_n ends
  task automatic release_rst();
    rst_n = 1'b1;
    if (pulse_send) begin
      pulse_send = 1'b0;
      send_background(pulse_send_first, pulse_send_count, GAP_NONE);
    end
  endtask

  task automatic release_cfg();
    cfg_rst_n = 1'b1;
  endtask

  task automatic reset_pulse(bit use_rst, bit use_cfg, realtime at);
    realtime rst_end;
    realtime cfg_end;
    wait_until(at);
    ack_at_assert = cfg_ack;
    req_at_assert = cfg_req;
    assert_time   = $realtime;
    rst_end       = assert_time + 8.0 * clk_period;
    cfg_end       = assert_time + 8.0 * CFG_PERIOD;
    if (use_rst) rst_n = 1'b0;
    if (use_cfg) cfg_rst_n = 1'b0;
    if (use_rst && (!use_cfg || rst_end <= cfg_end)) begin
      wait_until(rst_end);
      release_rst();
      if (use_cfg) begin
        wait_until(cfg_end);
        release_cfg();
      end
    end else if (use_cfg) begin
      wait_until(cfg_end);
      release_cfg();
      if (use_rst) begin
        wait_until(rst_end);
        release_rst();
      end
    end
  endtask

  // Reset injection at a time after a port event, beside a register access
  bit      inject_start   = 1'b0;
  bit      inject_busy    = 1'b0;
  int      inject_trigger = 0;
  realtime inject_offset  = 0.0;
  bit      inject_rst     = 1'b0;
  bit      inject_cfg     = 1'b0;
  bit      inject_release = 1'b0;

  localparam int AT_REQ  = 0;
  localparam int AT_ACK  = 1;
  localparam int AT_TIME = 2;

  initial begin : reset_injector
    realtime base;
    forever begin
      wait (inject_start);
      inject_start = 1'b0;
      if (inject_trigger == AT_REQ) @(posedge cfg_req);
      else if (inject_trigger == AT_ACK) @(posedge cfg_ack);
      base = inject_trigger == AT_TIME ? inject_offset : $realtime + inject_offset;
      if (inject_release) begin
        wait_until(reset_time(base, 1'b0, 1'b0));
        release_rst();
      end else begin
        reset_pulse(inject_rst, inject_cfg, reset_time(base, inject_rst, inject_cfg));
      end
      inject_busy = 1'b0;
    end
  end

  task automatic inject_reset(int trigger, realtime offset, bit use_rst, bit use_cfg, bit release_only = 1'b0);
    inject_trigger = trigger;
    inject_offset  = offset;
    inject_rst     = use_rst;
    inject_cfg     = use_cfg;
    inject_release = release_only;
    inject_busy    = 1'b1;
    inject_start   = 1'b1;
  endtask

  task automatic wait_injector();
    wait (!inject_busy);
  endtask

  // Start-up reset, armed after it has acted for its minimum length
  initial begin : arm_clk_checks
    wait (!rst_n);
    repeat (8) @(posedge clk);
    armed_clk = 1'b1;
  end

  initial begin : arm_cfg_checks
    wait (!cfg_rst_n);
    repeat (8) @(posedge cfg_clk);
    armed_cfg = 1'b1;
  end

  always @(posedge rst_n) release_edge = cycle + 1;

  task automatic release_start_resets();
    realtime t_rst;
    realtime t_cfg;
    wait (armed_clk && armed_cfg);
    t_rst = reset_time($realtime + 0.01 * rand_below(3000), 1'b0, 1'b0);
    t_cfg = reset_time($realtime + 0.01 * rand_below(3000), 1'b0, 1'b0);
    if (t_rst <= t_cfg) begin
      wait_until(t_rst);
      rst_n = 1'b1;
      wait_until(t_cfg);
      cfg_rst_n = 1'b1;
    end else begin
      wait_until(t_cfg);
      cfg_rst_n = 1'b1;
      wait_until(t_rst);
      rst_n = 1'b1;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Case sets
  // ---------------------------------------------------------------------------

  logic [35:0] beat_mem    [0:MAX_BEATS-1];
  logic [63:0] result_mem  [0:MAX_TRACKS-1];
  logic [31:0] layer_mem   [0:63];
  int          track_first [0:MAX_TRACKS-1];
  int          track_beats [0:MAX_TRACKS-1];
  int          track_drops [0:MAX_TRACKS-1];
  longint unsigned track_last_edge [0:MAX_TRACKS-1];
  int          n_tracks    = 0;
  int          n_beats     = 0;
  string       set_name    = "";

  task automatic require_file(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) abort_run($sformatf("case file %s cannot be read", path));
    $fclose(fd);
  endtask

  task automatic load_set(string name);
    string beats_path;
    string results_path;
    string layers_path;
    bit    in_track;
    int    accepted;
    int    per_sl [0:3];
    int    n_results;
    int    total_drops;
    logic [1:0] sl;

    in_track    = 1'b0;
    accepted    = 0;
    n_results   = 0;
    total_drops = 0;
    set_name     = name;
    beats_path   = {"tests/cases/", name, ".beats"};
    results_path = {"tests/cases/", name, ".results"};
    layers_path  = {"tests/cases/", name, ".layers"};
    require_file(beats_path);
    require_file(results_path);
    require_file(layers_path);

    for (int i = 0; i < MAX_BEATS; i++) beat_mem[i] = 36'hF_FFFF_FFFF;
    for (int i = 0; i < MAX_TRACKS; i++) result_mem[i] = MASK_FULL;
    for (int i = 0; i < 64; i++) layer_mem[i] = 32'h0;
    $readmemh(beats_path, beat_mem);
    $readmemh(results_path, result_mem);
    $readmemh(layers_path, layer_mem);

    // Track boundaries and expected drops
    n_tracks = 0;
    n_beats  = MAX_BEATS;
    for (int i = 0; i < MAX_BEATS; i++) begin
      if (beat_mem[i][35:32] == 4'hF) begin
        n_beats = i;
        break;
      end
      if (beat_mem[i][35:33] != 3'b000)
        abort_run($sformatf("%s line %0d: bad trk_last digit", beats_path, i));
      if (!in_track) begin
        if (n_tracks == MAX_TRACKS) abort_run($sformatf("%s: too many tracks", beats_path));
        track_first[n_tracks] = i;
        track_beats[n_tracks] = 0;
        track_drops[n_tracks] = 0;
        accepted = 0;
        for (int s = 0; s < 4; s++) per_sl[s] = 0;
        in_track = 1'b1;
      end else begin
        sl = beat_mem[i][3:2];
        if (accepted == 8 || per_sl[sl] == 2) begin
          track_drops[n_tracks]++;
        end else begin
          accepted++;
          per_sl[sl]++;
        end
      end
      track_beats[n_tracks]++;
      if (beat_mem[i][32]) begin
        total_drops += track_drops[n_tracks];
        n_tracks++;
        in_track = 1'b0;
      end
    end
    if (in_track) abort_run($sformatf("%s: last track has no trk_last", beats_path));

    while (n_results < MAX_TRACKS && result_mem[n_results] != MASK_FULL) n_results++;
    if (n_results != n_tracks)
      abort_run($sformatf("set %s: %0d tracks but %0d results", name, n_tracks, n_results));
    $display("NOTE set %s: %0d tracks, %0d beats, %0d hits to drop", name, n_tracks, n_beats, total_drops);
  endtask

  function automatic string result_text(logic [63:0] word);
    return $sformatf("id=0x%02h z0=%0d cot=%0d count=%0d mask=0x%01h fit_ok=%0d reserved=0x%04h (0x%016h)",
                     word[7:0], $signed(word[23:8]), $signed(word[39:24]), word[42:40],
                     word[46:43], word[47], word[63:48], word);
  endfunction

  // ---------------------------------------------------------------------------
  // Result scoreboard
  // ---------------------------------------------------------------------------

  logic [63:0] expected_value [$];
  logic [63:0] expected_mask  [$];
  int          expected_track [$];
  string       expected_set   [$];

  int          headers_taken  = 0;
  int          results_taken  = 0;
  int          drops_expected = 0;
  int          results_timed  = 0;
  longint unsigned first_result_edge = 0;
  longint unsigned last_result_edge  = 0;
  longint unsigned last_result_rise  = 0;

  function automatic void expect_word(logic [63:0] value, logic [63:0] mask, int track, string name);
    expected_value.push_back(value);
    expected_mask.push_back(mask);
    expected_track.push_back(track);
    expected_set.push_back(name);
  endfunction

  function automatic void expect_result(int track, logic [63:0] mask);
    expect_word(result_mem[track], mask, track, set_name);
  endfunction

  function automatic void flush_expected();
    expected_value.delete();
    expected_mask.delete();
    expected_track.delete();
    expected_set.delete();
  endfunction

  function automatic void commit_result(logic [63:0] word, longint unsigned edge_index,
                                        longint unsigned rise_edge);
    logic [63:0] value;
    logic [63:0] mask;
    int          track;
    string       name;
    results_taken++;
    if (results_timed == 0) first_result_edge = edge_index;
    last_result_edge = edge_index;
    last_result_rise = rise_edge;
    results_timed++;
    if (expected_value.size() == 0) begin
      fail($sformatf("unexpected result: %s", result_text(word)));
      return;
    end
    value = expected_value.pop_front();
    mask  = expected_mask.pop_front();
    track = expected_track.pop_front();
    name  = expected_set.pop_front();
    if ((word & mask) !== (value & mask))
      fail($sformatf("set %s track %0d: expected %s, actual %s%s", name, track,
                     result_text(value), result_text(word),
                     mask == MASK_FULL ? "" : " (id and reserved bits compared)"));
  endfunction

  function automatic void clear_timing();
    results_timed = 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Stream monitors
  // ---------------------------------------------------------------------------

  int          ready_mode      = READY_ALWAYS;
  int          ready_percent   = 100;
  int          ready_left      = 0;
  bit          res_take        = 1'b0;
  logic [63:0] res_take_data   = 64'h0;
  longint unsigned res_take_edge = 0;
  bit          res_hold        = 1'b0;
  logic [63:0] res_hold_data   = 64'h0;
  bit          res_valid_seen  = 1'b0;
  longint unsigned res_rise_edge = 0;
  bit          trk_ready_seen  = 1'b0;
  bit          rst_since_neg   = 1'b0;
  bit          enable_requested = 1'b0;
  realtime     rst_fall_time   = 0.0;

  bit          trk_abort       = 1'b0;
  bit          trk_header      = 1'b0;
  bit          trk_pending     = 1'b0;
  logic [32:0] trk_pending_beat = 33'h0;
  longint unsigned last_take_edge = 0;

  bit          acc_window      = 1'b0;
  int          acc_min_outstanding = 0;

  // Outputs of the design, sampled away from the clk edge
  always @(negedge clk) begin
    if (armed_clk) begin
      if (!rst_n && trk_ready) fail("trk_ready high while rst_n is low");
      if (!rst_n && res_valid) fail("res_valid high while rst_n is low");
      if (rst_n && trk_ready && !enable_requested)
        fail("trk_ready high before CONTROL.enable was written after reset");
      if (rst_n && trk_ready && cycle < release_edge + CLEAR_CYCLES)
        fail($sformatf("trk_ready high %0d cycles after rst_n release, before the memory clear",
                       cycle - release_edge));
      if (res_hold && !rst_since_neg && rst_n) begin
        if (!res_valid)
          fail($sformatf("res_valid fell while res_ready was low, result was %s", result_text(res_hold_data)));
        else if (res_data !== res_hold_data)
          fail($sformatf("res_data changed while res_ready was low: was %s, now %s",
                         result_text(res_hold_data), result_text(res_data)));
      end
      if (res_valid && !res_valid_seen) res_rise_edge = cycle;

      // Result ready for the coming edge
      case (ready_mode)
        READY_ALWAYS: res_ready = 1'b1;
        READY_LOW:    res_ready = 1'b0;
        default: begin
          if (ready_left == 0) begin
            ready_left = 16 + rand_below(240);
            case (rand_below(16))
              0, 1:    ready_percent = 0;
              2:       begin
                         ready_percent = 0;
                         ready_left    = 600 + rand_below(1400);
                       end
              3, 4:    ready_percent = 20;
              5, 6, 7: ready_percent = 50;
              8, 9:    ready_percent = 80;
              default: ready_percent = 100;
            endcase
          end
          ready_left--;
          res_ready = rand_below(100) < ready_percent;
        end
      endcase

      res_take       = res_valid && res_ready && rst_n;
      res_take_data  = res_data;
      res_take_edge  = cycle + 1;
      res_hold       = res_valid && !res_ready && rst_n;
      res_hold_data  = res_data;
      res_valid_seen = res_valid && rst_n;
      trk_ready_seen = trk_ready && rst_n;
      rst_since_neg  = 1'b0;
    end
  end

  // Transfers commit on the clk edge
  always @(posedge clk) begin
    if (armed_clk && rst_n) begin
      if (trk_pending && (!trk_valid || {trk_last, trk_data} !== trk_pending_beat))
        fail("bench: track beat changed before it was taken");
      if (trk_valid && trk_ready_seen) begin
        if (trk_header) headers_taken++;
        trk_pending = 1'b0;
      end else begin
        trk_pending      = trk_valid;
        trk_pending_beat = {trk_last, trk_data};
      end
      if (res_take) commit_result(res_take_data, res_take_edge, res_rise_edge);
      if (acc_window && headers_taken - results_taken < acc_min_outstanding)
        acc_min_outstanding = headers_taken - results_taken;
    end
    res_take = 1'b0;
  end

  // The 2D finder is reset with rst_n
  always @(negedge rst_n) begin
    rst_fall_time    = $realtime;
    trk_valid        = 1'b0;
    trk_last         = 1'b0;
    trk_abort        = 1'b1;
    trk_pending      = 1'b0;
    rst_since_neg    = 1'b1;
    res_hold         = 1'b0;
    res_take         = 1'b0;
    headers_taken    = 0;
    results_taken    = 0;
    drops_expected   = 0;
    flush_expected();
    enable_requested = cfg_req && cfg_we && cfg_addr == ADDR_CONTROL && cfg_wdata[0];
    #0.01;
    if (armed_clk && trk_ready) fail("trk_ready did not fall at once with rst_n");
    if (armed_clk && res_valid) fail("res_valid did not fall at once with rst_n");
  end

  // ---------------------------------------------------------------------------
  // Track sender
  // ---------------------------------------------------------------------------

  bit sender_busy = 1'b0;
  int slow_gap    = 180;

  // Called on a clk falling edge, returns on the falling edge after the transfer
  task automatic present_beat(logic [35:0] beat, bit header, output bit taken);
    taken      = 1'b0;
    trk_data   = beat[31:0];
    trk_last   = beat[32];
    trk_header = header;
    trk_valid  = 1'b1;
    forever begin
      if (trk_abort) return;
      if (trk_ready && rst_n) begin
        last_take_edge = cycle + 1;
        @(negedge clk);
        taken = !trk_abort;
        return;
      end
      @(negedge clk);
    end
  endtask

  task automatic idle_cycles(int count);
    trk_valid = 1'b0;
    trk_last  = 1'b0;
    for (int i = 0; i < count && !trk_abort; i++) @(negedge clk);
  endtask

  // One sender process drives the track stream
  bit          send_start = 1'b0;
  int          send_first = 0;
  int          send_count = 0;
  int          send_gap   = GAP_NONE;
  logic [63:0] send_mask  = MASK_FULL;
  bit          send_empty = 1'b0;
  logic [7:0]  send_id    = 8'h0;

  initial begin : sender
    bit taken;
    int gap;
    int t;
    forever begin
      wait (send_start);
      send_start = 1'b0;
      taken      = 1'b0;
      @(negedge clk);

      // Header-only track, whose empty histogram gives the fixed result
      if (send_empty) begin
        send_empty = 1'b0;
        expect_word({56'h0, send_id}, MASK_FULL, -1, "header-only");
        present_beat({4'h1, rand32() & 32'hFFFF_FF00 | 32'(send_id)}, 1'b1, taken);
        send_count = 0;
      end

      for (int i = send_first; i < send_first + send_count; i++) begin
        t = i % n_tracks;
        if (trk_abort) break;
        expect_result(t, send_mask);
        for (int b = 0; b < track_beats[t]; b++) begin
          gap = 0;
          if (send_gap == GAP_RANDOM) begin
            case (rand_below(100)) inside
              [0:59]:  gap = 0;
              [60:84]: gap = 1 + rand_below(3);
              [85:97]: gap = 4 + rand_below(17);
              default: gap = 50 + rand_below(350);
            endcase
          end else if (send_gap == GAP_SLOW && b > 0) begin
            gap = slow_gap;
          end
          if (gap > 0) idle_cycles(gap);
          if (trk_abort) break;
          present_beat(beat_mem[track_first[t] + b], b == 0, taken);
          if (!taken) break;
        end
        if (!taken) break;
        track_last_edge[t] = last_take_edge;
        drops_expected += track_drops[t];
      end
      if (!trk_abort) begin
        trk_valid = 1'b0;
        trk_last  = 1'b0;
      end
      sender_busy = 1'b0;
    end
  end

  task automatic wait_sender(int timeout_cycles, string what);
    int waited;
    waited = 0;
    while (sender_busy) begin
      @(negedge clk);
      waited++;
      if (waited > timeout_cycles)
        abort_run($sformatf("%s: track sender blocked for %0d cycles, %0d headers taken", what, waited, headers_taken));
    end
  endtask

  task automatic wait_headers(int count, int timeout_cycles, string what);
    int waited;
    waited = 0;
    while (headers_taken < count) begin
      @(negedge clk);
      waited++;
      if (waited > timeout_cycles)
        abort_run($sformatf("%s: only %0d of %0d headers taken after %0d cycles", what, headers_taken, count, waited));
    end
  endtask

  task automatic send_background(int first, int count, int gap_mode, logic [63:0] mask = MASK_FULL);
    wait_sender(400, "previous sender");
    sender_busy = 1'b1;
    trk_abort   = 1'b0;
    send_first  = first;
    send_count  = count;
    send_gap    = gap_mode;
    send_mask   = mask;
    send_start  = 1'b1;
  endtask

  task automatic send_empty_track(logic [7:0] id);
    send_empty = 1'b1;
    send_id    = id;
    send_background(0, 0, GAP_NONE);
  endtask

  task automatic send_tracks(int first, int count, int gap_mode, logic [63:0] mask = MASK_FULL);
    send_background(first, count, gap_mode, mask);
    wait (!sender_busy);
  endtask

  task automatic wait_results(int timeout_cycles, string what);
    int waited;
    waited = 0;
    while (expected_value.size() != 0) begin
      @(negedge clk);
      waited++;
      if (waited > timeout_cycles)
        abort_run($sformatf("%s: %0d results missing after %0d cycles, next expected set %s track %0d: %s",
                            what, expected_value.size(), timeout_cycles, expected_set[0],
                            expected_track[0], result_text(expected_value[0])));
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Register port requester
  // ---------------------------------------------------------------------------

  bit          requester_follows_reset = 1'b0;
  bit          req_cut          = 1'b0;
  bit          cfg_ack_seen     = 1'b0;
  bit          cfg_req_at_edge  = 1'b0;
  bit          cfg_we_at_edge   = 1'b0;
  bit          rst_n_at_edge    = 1'b0;
  bit          cfg_reset_since  = 1'b0;
  logic [31:0] cfg_rdata_seen   = 32'h0;

  realtime         acc_req_time    = 0.0;
  longint unsigned acc_req_cycle   = 0;
  longint unsigned acc_ack_cycle   = 0;
  longint unsigned acc_end_cycle   = 0;
  int              acc_headers_req = 0;
  int              acc_headers_ack = 0;
  int              acc_results_req = 0;
  int              acc_results_ack = 0;

  always @(posedge cfg_clk) begin
    cfg_req_at_edge = cfg_req;
    cfg_we_at_edge  = cfg_we;
    rst_n_at_edge   = rst_n;
  end

  always @(negedge cfg_clk) begin
    if (armed_cfg) begin
      if (!cfg_rst_n && cfg_ack) fail("cfg_ack high while cfg_rst_n is low");
      if (cfg_ack && !cfg_ack_seen) begin
        if (!cfg_req_at_edge) fail("cfg_ack rose while cfg_req was low");
        if (!rst_n_at_edge)
          fail($sformatf("cfg_ack rose while rst_n was low (rst_n fell %0.2f ns before, cfg_req rose %0.2f ns before)",
                         $realtime - rst_fall_time, $realtime - acc_req_time));
      end
      if (!cfg_ack && cfg_ack_seen && cfg_req_at_edge && !cfg_reset_since)
        fail("cfg_ack fell while cfg_req was high");
      if (cfg_ack && cfg_ack_seen && !cfg_we_at_edge && cfg_rdata !== cfg_rdata_seen)
        fail($sformatf("cfg_rdata changed while cfg_ack was high: 0x%08h to 0x%08h", cfg_rdata_seen, cfg_rdata));
      cfg_ack_seen    = cfg_ack;
      cfg_rdata_seen  = cfg_rdata;
      cfg_reset_since = 1'b0;
    end
  end

  always @(negedge cfg_rst_n) begin
    cfg_reset_since = 1'b1;
    if (requester_follows_reset && cfg_req) begin
      cfg_req = 1'b0;
      req_cut = 1'b1;
    end
    #0.01;
    if (armed_cfg && cfg_ack) fail("cfg_ack did not fall at once with cfg_rst_n");
  end

  task automatic idle_bus();
    cfg_we    = rand32() % 2 == 1;
    cfg_addr  = rand32() & 32'hFFF;
    cfg_wdata = rand32();
  endtask

  // One requester process serves every access. Verilator copies a task into
  // each call, so the handshake lives in this process to keep the build short.
  bit          port_start  = 1'b0;
  bit          port_done   = 1'b0;
  bit          port_write  = 1'b0;
  logic [11:0] port_addr   = 12'h0;
  logic [31:0] port_wdata  = 32'h0;
  int          port_hold   = 0;
  logic [31:0] port_rdata  = 32'h0;
  int          port_status = ACC_ACKED;
  bit          port_check  = 1'b0;
  logic [31:0] port_expect = 32'h0;
  string       port_what   = "";

  task automatic cfg_access(bit write, logic [11:0] addr, logic [31:0] wdata, int hold,
                            output logic [31:0] rdata, output int status);
    port_write = write;
    port_addr  = addr;
    port_wdata = wdata;
    port_hold  = hold;
    port_check = 1'b0;
    port_done  = 1'b0;
    port_start = 1'b1;
    wait (port_done);
    rdata  = port_rdata;
    status = port_status;
  endtask

  initial begin : requester
    int waited;
    forever begin
      wait (port_start);
      port_start  = 1'b0;
      waited      = 0;
      port_rdata  = 32'h0;
      port_status = ACC_TIMEOUT;
      @(negedge cfg_clk);
      while (cfg_ack || !cfg_rst_n) begin
        @(negedge cfg_clk);
        waited++;
        if (waited > 400) abort_run("register port: cfg_ack stuck high before a new request");
      end

      // Request
      req_cut   = 1'b0;
      cfg_we    = port_write;
      cfg_addr  = port_addr;
      cfg_wdata = port_write ? port_wdata : rand32();
      cfg_req   = 1'b1;
      acc_req_time        = $realtime;
      acc_req_cycle       = cycle;
      acc_headers_req     = headers_taken;
      acc_results_req     = results_taken;
      acc_min_outstanding = headers_taken - results_taken;
      acc_window          = 1'b1;
      if (port_write && port_addr == ADDR_CONTROL && port_wdata[0]) enable_requested = 1'b1;

      // Acknowledge
      waited = 0;
      while (!req_cut && !cfg_ack) begin
        @(negedge cfg_clk);
        waited++;
        if (waited > 400)
          abort_run($sformatf("register port: no cfg_ack for %s of 0x%03h after %0d cfg_clk cycles",
                              port_write ? "write" : "read", port_addr, waited));
      end
      if (req_cut) begin
        acc_window  = 1'b0;
        port_status = ACC_CUT;
      end else begin
        port_rdata      = cfg_rdata;
        acc_ack_cycle   = cycle;
        acc_headers_ack = headers_taken;
        acc_results_ack = results_taken;
        acc_window      = 1'b0;
        port_status     = ACC_ACKED;
        if (!port_write) check_read(port_addr, port_rdata);
        if (port_check && port_rdata !== port_expect)
          fail($sformatf("%s: register 0x%03h expected 0x%08h, actual 0x%08h",
                         port_what, port_addr, port_expect, port_rdata));

        // Hold, then release
        for (int i = 0; i < port_hold && !req_cut; i++) @(negedge cfg_clk);
        cfg_req = 1'b0;
        waited  = 0;
        while (cfg_ack) begin
          @(negedge cfg_clk);
          waited++;
          if (waited > 400)
            abort_run($sformatf("register port: cfg_ack still high %0d cfg_clk cycles after cfg_req fell", waited));
        end
        acc_end_cycle = cycle;
      end
      idle_bus();
      port_done = 1'b1;
    end
  end

  function automatic bit is_mapped(logic [11:0] addr);
    return addr <= ADDR_DROP_COUNT || (addr >= ADDR_LAYER && addr < ADDR_LAYER + 64);
  endfunction

  // Checks that hold for every read
  function automatic void check_read(logic [11:0] addr, logic [31:0] value);
    if (!is_mapped(addr) && value != 32'h0)
      fail($sformatf("unmapped address 0x%03h read 0x%08h, expected 0", addr, value));
    if (addr == ADDR_ID && value !== ID_VALUE)
      fail($sformatf("ID: expected 0x%08h, actual 0x%08h", ID_VALUE, value));
    if (addr == ADDR_CONTROL && value[31:2] != 0)
      fail($sformatf("CONTROL: unused bits set, 0x%08h", value));
    if (addr == ADDR_STATUS && (value[31:8] != 0 || value[3:2] != 0))
      fail($sformatf("STATUS: unused bits set, 0x%08h", value));
    if (addr == ADDR_STATUS && value[0] && acc_ack_cycle < release_edge + CLEAR_CYCLES)
      fail($sformatf("STATUS.init_done set %0d cycles after rst_n release, before a %0d-cycle clear",
                     acc_ack_cycle - release_edge, CLEAR_CYCLES));
    if (addr >= ADDR_LAYER && addr < ADDR_LAYER + 64 && addr[1:0] == 2'd3 && value[31:16] != 0)
      fail($sformatf("layer word 0x%03h: bits 31:16 read 0x%04h, expected zero", addr, value[31:16]));
  endfunction

  task automatic reg_write(logic [11:0] addr, logic [31:0] data, int hold = 0);
    logic [31:0] unused;
    int          status;
    cfg_access(1'b1, addr, data, hold, unused, status);
    if (status != ACC_ACKED) fail("register write not acknowledged");
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] value, input int hold = 0);
    int status;
    cfg_access(1'b0, addr, 32'h0, hold, value, status);
    if (status != ACC_ACKED) fail("register read not acknowledged");
  endtask

  task automatic reg_check(logic [11:0] addr, logic [31:0] expected, string what);
    port_write  = 1'b0;
    port_addr   = addr;
    port_hold   = 0;
    port_check  = 1'b1;
    port_expect = expected;
    port_what   = what;
    port_done   = 1'b0;
    port_start  = 1'b1;
    wait (port_done);
    if (port_status != ACC_ACKED) fail({what, ": read not acknowledged"});
  endtask

  // Requester at full speed, on the layer table
  // Mode 0 answers on the first falling edge that shows the new cfg_ack,
  // mode 1 within 0.5 ns of its change. Either raises the next request as
  // soon as cfg_ack is seen low, while the previous internal acknowledge
  // may still be on its way back.
  logic [31:0] fast_shadow [0:63];

  task automatic full_speed_transfers(int mode, int count);
    int  word;
    bit  write;
    @(negedge cfg_clk);
    for (int n = 0; n < count; n++) begin
      word      = rand_below(64);
      write     = rand_below(2) == 1;
      cfg_we    = write;
      cfg_addr  = ADDR_LAYER + 12'(word);
      cfg_wdata = rand32();
      cfg_req   = 1'b1;

      if (mode == 0) while (!cfg_ack) @(negedge cfg_clk);
      else begin
        wait (cfg_ack);
        #0.5;
      end
      if (!write && cfg_rdata !== fast_shadow[word])
        fail($sformatf("requester at full speed (mode %0d), transfer %0d: layer word %0d read 0x%08h, expected 0x%08h",
                       mode, n, word, cfg_rdata, fast_shadow[word]));
      if (write) fast_shadow[word] = layer_value(cfg_wdata, word);
      cfg_req = 1'b0;

      if (mode == 0) while (cfg_ack) @(negedge cfg_clk);
      else begin
        wait (!cfg_ack);
        #0.5;
      end
    end
    idle_bus();
  endtask

  function automatic logic [31:0] layer_value(logic [31:0] word, int index);
    return index % 4 == 3 ? {16'h0, word[15:0]} : word;
  endfunction

  task automatic load_layers();
    for (int i = 0; i < 64; i++) reg_write(ADDR_LAYER + 12'(i), layer_mem[i]);
  endtask

  task automatic enable_block();
    reg_write(ADDR_CONTROL, 32'h1);
  endtask

  task automatic wait_init_done();
    logic [31:0] value;
    value = 32'h0;
    while (!value[0]) begin
      reg_read(ADDR_STATUS, value);
      if (!value[0] && acc_ack_cycle > release_edge + INIT_LIMIT)
        abort_run($sformatf("STATUS.init_done still 0 %0d cycles after rst_n release", acc_ack_cycle - release_edge));
    end
  endtask

  task automatic wait_idle(string what);
    logic [31:0] value;
    int          polls;
    polls = 0;
    value = 32'hFF;
    while (value[7:1] != 0) begin
      reg_read(ADDR_STATUS, value);
      polls++;
      if (polls > 100) abort_run($sformatf("%s: STATUS stays 0x%08h, block never idle", what, value));
    end
  endtask

  task automatic check_counters(string what);
    reg_check(ADDR_TRACK_COUNT, headers_taken, {what, ", TRACK_COUNT"});
    reg_check(ADDR_RESULT_COUNT, results_taken, {what, ", RESULT_COUNT"});
    reg_check(ADDR_DROP_COUNT, drops_expected, {what, ", DROP_COUNT"});
  endtask

  task automatic start_block();
    release_start_resets();
    wait_init_done();
    load_layers();
    enable_block();
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  // Sustained workload, the throughput figure
  task automatic test_workload();
    longint unsigned span;
    longint unsigned intervals;
    load_set("workload");
    start_block();
    ready_mode = READY_ALWAYS;
    clear_timing();
    send_tracks(0, n_tracks, GAP_NONE);
    wait_results(400 * n_tracks, "workload");
    wait_cycles(400);
    if (results_timed < 2) abort_run("workload: fewer than two results");
    intervals = results_timed - 1;
    span = last_result_edge - first_result_edge;
    $display("NOTE first result %0d cycles after the last beat of track 0",
             first_result_edge - track_last_edge[0]);
    $display("FIGURE track_interval_cycles %0d", (span + intervals - 1) / intervals);
    if (span > INTERVAL_LIMIT * intervals)
      fail($sformatf("track interval %0.2f cycles, limit %0d", real'(span) / intervals, INTERVAL_LIMIT));
    check_counters("after workload");
    reg_check(ADDR_STATUS, 32'h1, "STATUS after workload");
  endtask

  // Lone tracks, the latency figure
  task automatic test_lone();
    longint unsigned latency;
    longint unsigned worst;
    worst = 0;
    load_set("lone");
    start_block();
    ready_mode = READY_ALWAYS;
    for (int t = 0; t < n_tracks; t++) begin
      wait_idle("lone");
      wait_cycles(5 + rand_below(40));
      send_tracks(t, 1, GAP_NONE);
      wait_results(2000, "lone");
      latency = last_result_rise - track_last_edge[t];
      $display("NOTE lone track %0d: %0d cycles from last beat to res_valid", t, latency);
      if (latency > worst) worst = latency;
    end
    $display("FIGURE idle_latency_cycles %0d", worst);
    if (worst > LATENCY_LIMIT)
      fail($sformatf("lone track latency %0d cycles, limit %0d", worst, LATENCY_LIMIT));
    wait_cycles(400);
    check_counters("after lone tracks");
  endtask

  // Random gaps and back-pressure
  task automatic test_backpressure();
    load_set("workload");
    start_block();
    ready_mode = READY_RANDOM;
    send_tracks(0, n_tracks, GAP_RANDOM);
    wait_results(2000 * n_tracks, "back-pressure");
    ready_mode = READY_ALWAYS;
    wait_cycles(400);

    // Full stall with every slot taken
    ready_mode = READY_LOW;
    send_background(0, 8, GAP_NONE);
    wait_cycles(3000);
    ready_mode = READY_RANDOM;
    wait_sender(20000, "back-pressure after full stall");
    wait_results(20000, "back-pressure after full stall");
    ready_mode = READY_ALWAYS;
    wait_cycles(400);
    check_counters("after back-pressure");
    reg_check(ADDR_STATUS, 32'h1, "STATUS after back-pressure");
  endtask

  // Register map
  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] shadow [0:63];
    logic [11:0] unmapped [0:22];
    logic [31:0] last_tracks;
    logic [31:0] last_results;
    int          base;

    unmapped = '{12'h006, 12'h007, 12'h008, 12'h00F, 12'h010, 12'h020, 12'h040, 12'h080,
                 12'h0FF, 12'h140, 12'h17F, 12'h180, 12'h1FF, 12'h200, 12'h300, 12'h301,
                 12'h400, 12'h500, 12'h800, 12'h801, 12'h802, 12'h900, 12'hFFF};
    load_set("workload");
    release_start_resets();

    // Values after reset
    reg_check(ADDR_STATUS, 32'h0, "STATUS in the first cycle after reset");
    wait_init_done();
    reg_check(ADDR_ID, ID_VALUE, "ID");
    reg_check(ADDR_CONTROL, 32'h0, "CONTROL after reset");
    reg_check(ADDR_TRACK_COUNT, 32'h0, "TRACK_COUNT after reset");
    reg_check(ADDR_RESULT_COUNT, 32'h0, "RESULT_COUNT after reset");
    reg_check(ADDR_DROP_COUNT, 32'h0, "DROP_COUNT after reset");
    for (int i = 0; i < 64; i += 9) reg_check(ADDR_LAYER + 12'(i), 32'h0, "layer table after reset");
    reg_check(ADDR_STATUS, 32'h1, "STATUS after the memory clear");

    // Read-only registers ignore writes
    reg_write(ADDR_ID, ~ID_VALUE);
    reg_check(ADDR_ID, ID_VALUE, "ID after a write");
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_check(ADDR_STATUS, 32'h1, "STATUS after a write");
    for (int a = 3; a <= 5; a++) begin
      reg_write(12'(a), rand32());
      reg_check(12'(a), 32'h0, "counter after a write");
    end

    // CONTROL bits
    reg_write(ADDR_CONTROL, 32'hFFFF_FFFC);
    reg_check(ADDR_CONTROL, 32'h0, "CONTROL after writing unused bits");
    reg_write(ADDR_CONTROL, 32'h2);
    reg_check(ADDR_CONTROL, 32'h2, "CONTROL.clear");
    reg_write(ADDR_CONTROL, 32'hFFFF_FFFF);
    reg_check(ADDR_CONTROL, 32'h3, "CONTROL all ones");
    reg_write(ADDR_CONTROL, 32'h0);
    reg_check(ADDR_CONTROL, 32'h0, "CONTROL zero");

    // Layer table, every bit both ways
    for (int pass = 0; pass < 2; pass++) begin
      for (int i = 0; i < 64; i++) begin
        shadow[i] = pass == 0 ? rand32() : ~shadow[i];
        reg_write(ADDR_LAYER + 12'(i), shadow[i]);
      end
      for (int i = 0; i < 64; i++)
        reg_check(ADDR_LAYER + 12'(i), layer_value(shadow[i], i), "layer table read-back");
    end

    // Unmapped addresses
    foreach (unmapped[k]) begin
      reg_check(unmapped[k], 32'h0, "unmapped read");
      reg_write(unmapped[k], rand32() | 32'h1);
      reg_check(unmapped[k], 32'h0, "unmapped read after a write");
    end
    for (int i = 0; i < 64; i++)
      reg_check(ADDR_LAYER + 12'(i), layer_value(shadow[i], i), "layer table after unmapped writes");
    reg_check(ADDR_CONTROL, 32'h0, "CONTROL after unmapped writes");
    reg_check(ADDR_STATUS, 32'h1, "STATUS after unmapped writes");

    // Request held high long after the acknowledge
    reg_read(ADDR_ID, value, 300);
    reg_write(ADDR_LAYER + 12'd5, 32'h1234_5678, 300);
    reg_check(ADDR_LAYER + 12'd5, 32'h1234_5678, "write with cfg_req held");
    reg_check(ADDR_LAYER + 12'd6, layer_value(shadow[6], 6), "read after a held write");

    // Requester at full speed
    for (int i = 0; i < 64; i++) fast_shadow[i] = layer_value(shadow[i], i);
    fast_shadow[5] = 32'h1234_5678;
    full_speed_transfers(0, 96);
    full_speed_transfers(1, 96);
    for (int i = 0; i < 64; i++)
      reg_check(ADDR_LAYER + 12'(i), fast_shadow[i], "layer table after transfers at full speed");

    // Slots fill while res_ready is low
    load_layers();
    enable_block();
    ready_mode = READY_LOW;
    send_background(0, 4, GAP_NONE);
    wait_sender(2000, "four tracks while res_ready is low");
    wait_cycles(2000);
    reg_check(ADDR_STATUS, 32'hE3, "STATUS with four tracks and the first result waiting");
    reg_check(ADDR_TRACK_COUNT, 32'd4, "TRACK_COUNT with four tracks");
    reg_check(ADDR_RESULT_COUNT, 32'd0, "RESULT_COUNT while res_ready is low");
    send_background(4, 1, GAP_NONE);
    wait_sender(1000, "fifth track while the first result waits");
    wait_cycles(1000);
    reg_check(ADDR_STATUS, 32'hF3, "STATUS with five tracks");
    reg_check(ADDR_TRACK_COUNT, 32'd5, "TRACK_COUNT with five tracks");
    send_background(5, 1, GAP_NONE);
    wait_cycles(500);
    reg_read(ADDR_STATUS, value);
    if (value[7:0] != 8'hF3) fail($sformatf("STATUS with a sixth header waiting: expected 0xF3, actual 0x%08h", value));
    ready_mode = READY_ALWAYS;
    wait_sender(4000, "registers, after the stall");
    wait_results(4000, "registers, after the stall");
    wait_cycles(200);
    reg_check(ADDR_STATUS, 32'h1, "STATUS after the stall");
    check_counters("after the stall");

    // Counters read while counting
    last_tracks  = headers_taken;
    last_results = results_taken;
    ready_mode   = READY_RANDOM;
    send_background(6, 24, GAP_RANDOM);
    while (sender_busy || expected_value.size() != 0) begin
      reg_read(ADDR_TRACK_COUNT, value);
      if (value < last_tracks || value > acc_headers_ack || value + 2 < acc_headers_req)
        fail($sformatf("TRACK_COUNT read 0x%08h while %0d to %0d headers were taken", value, acc_headers_req, acc_headers_ack));
      last_tracks = value;
      reg_read(ADDR_RESULT_COUNT, value);
      if (value < last_results || value > acc_results_ack || value < acc_results_req)
        fail($sformatf("RESULT_COUNT read 0x%08h while %0d to %0d results were taken", value, acc_results_req, acc_results_ack));
      last_results = value;
      reg_read(ADDR_STATUS, value);
      if (acc_min_outstanding >= 2 && !value[1])
        fail($sformatf("STATUS.busy low with %0d tracks unfinished, read 0x%08h", acc_min_outstanding, value));
      if (acc_min_outstanding >= 3 && value[7:4] == 0)
        fail($sformatf("STATUS.slot_busy zero with %0d tracks unfinished, read 0x%08h", acc_min_outstanding, value));
      if (!value[0]) fail("STATUS.init_done fell during traffic");
    end
    ready_mode = READY_ALWAYS;
    wait_cycles(200);
    check_counters("after counting");

    // Clear holds the counters at zero
    reg_write(ADDR_CONTROL, 32'h3);
    reg_check(ADDR_TRACK_COUNT, 32'h0, "TRACK_COUNT with CONTROL.clear");
    reg_check(ADDR_RESULT_COUNT, 32'h0, "RESULT_COUNT with CONTROL.clear");
    reg_check(ADDR_DROP_COUNT, 32'h0, "DROP_COUNT with CONTROL.clear");
    send_background(30, 6, GAP_NONE);
    while (sender_busy || expected_value.size() != 0) begin
      reg_check(ADDR_TRACK_COUNT, 32'h0, "TRACK_COUNT with CONTROL.clear during traffic");
      reg_check(ADDR_RESULT_COUNT, 32'h0, "RESULT_COUNT with CONTROL.clear during traffic");
    end
    wait_cycles(200);
    reg_check(ADDR_TRACK_COUNT, 32'h0, "TRACK_COUNT with CONTROL.clear after traffic");
    reg_check(ADDR_RESULT_COUNT, 32'h0, "RESULT_COUNT with CONTROL.clear after traffic");
    reg_write(ADDR_CONTROL, 32'h1);
    base = headers_taken;
    send_tracks(36, 6, GAP_NONE);
    wait_results(4000, "registers, after clear");
    wait_cycles(200);
    reg_check(ADDR_TRACK_COUNT, 32'(headers_taken - base), "TRACK_COUNT after clear");
    reg_check(ADDR_RESULT_COUNT, 32'(headers_taken - base), "RESULT_COUNT after clear");

    // Drops, with the malformed set
    wait_idle("registers");
    headers_taken  = 0;
    results_taken  = 0;
    drops_expected = 0;
    reg_write(ADDR_CONTROL, 32'h3);
    reg_write(ADDR_CONTROL, 32'h1);
    load_set("malformed");
    load_layers();
    send_tracks(0, n_tracks, GAP_NONE);
    wait_results(400 * n_tracks + 2000, "registers, malformed tracks");
    wait_cycles(200);
    check_counters("after malformed tracks");
    reg_check(ADDR_STATUS, 32'h1, "STATUS at the end");
  endtask

  // One case set, twice
  task automatic test_set(string name, bit lone_second_pass);
    load_set(name);
    start_block();
    ready_mode = READY_ALWAYS;
    send_tracks(0, n_tracks, GAP_NONE);
    wait_results(400 * n_tracks + 2000, {name, ", first pass"});
    wait_cycles(300);
    if (lone_second_pass) begin
      for (int t = 0; t < n_tracks; t++) begin
        wait_results(2000, {name, ", lone pass"});
        wait_cycles(300 + rand_below(50));
        send_tracks(t, 1, GAP_NONE);
      end
    end else begin
      ready_mode = READY_RANDOM;
      send_tracks(0, n_tracks, GAP_RANDOM);
    end
    wait_results(2000 * n_tracks + 2000, {name, ", second pass"});
    ready_mode = READY_ALWAYS;
    wait_cycles(400);
    check_counters({"after set ", name});
    reg_check(ADDR_STATUS, 32'h1, {"STATUS after set ", name});
  endtask

  // Layer table written against a track in flight
  task automatic test_swap();
    load_set("swap");
    start_block();
    ready_mode = READY_ALWAYS;
    send_tracks(0, n_tracks, GAP_NONE);
    wait_results(400 * n_tracks + 2000, "swap, table A");
    wait_cycles(300);
    wait_idle("swap");

    load_set("swap_b");
    slow_gap = 180;
    send_background(0, 1, GAP_SLOW, MASK_ID_ONLY);
    wait_cycles(100);
    load_layers();
    wait_sender(4000, "swap, track in flight");
    wait_results(4000, "swap, track in flight");
    wait_cycles(600);
    wait_idle("swap");

    send_tracks(0, n_tracks, GAP_NONE);
    wait_results(400 * n_tracks + 2000, "swap, table B");
    wait_cycles(400);
    check_counters("after swap");
  endtask

  // Resets alone and together, in traffic and in register transfers
  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] status_value;
    realtime     t;
    int          next_track;
    int          status;
    int          layer_word;
    logic [31:0] layer_data;

    load_set("workload");
    next_track = 0;

    // Start-up: cfg_rst_n ends first, a read waits for the clk domain
    wait (armed_clk && armed_cfg);
    wait_until(reset_time($realtime + 0.01 * rand_below(2000), 1'b0, 1'b0));
    cfg_rst_n        = 1'b1;
    pulse_send       = 1'b1;
    pulse_send_first = next_track;
    pulse_send_count = 6;
    next_track      += 6;
    inject_reset(AT_TIME, $realtime + 20.0 + 0.01 * rand_below(8000), 1'b1, 1'b0, 1'b1);
    reg_read(ADDR_STATUS, status_value);
    wait_injector();
    if (status_value !== 32'h0)
      fail($sformatf("STATUS read across the start-up reset: expected 0x00000000, actual 0x%08h", status_value));
    wait_init_done();
    reg_check(ADDR_CONTROL, 32'h0, "CONTROL after start-up");
    for (int i = 0; i < 64; i += 7) reg_check(ADDR_LAYER + 12'(i), 32'h0, "layer table after start-up");
    load_layers();
    ready_mode = READY_RANDOM;
    enable_block();
    wait_sender(8000, "resets, start-up traffic");
    wait_results(8000, "resets, start-up traffic");

    // rst_n alone in mid-traffic
    send_background(next_track, 12, GAP_NONE);
    next_track += 12;
    wait_headers(headers_taken + 3, 4000, "resets, before rst_n alone");
    wait_cycles(rand_below(150));
    t = reset_time($realtime, 1'b1, 1'b0);
    reset_pulse(1'b1, 1'b0, t);
    send_background(next_track, 6, GAP_NONE);
    next_track += 6;
    layer_word = rand_below(64);
    layer_data = rand32() | 32'h1;
    reg_write(ADDR_LAYER + 12'(layer_word), layer_data);
    reg_check(ADDR_STATUS, 32'h0, "STATUS after rst_n alone");
    wait_init_done();
    reg_check(ADDR_CONTROL, 32'h0, "CONTROL after rst_n alone");
    reg_check(ADDR_TRACK_COUNT, 32'h0, "TRACK_COUNT after rst_n alone");
    reg_check(ADDR_RESULT_COUNT, 32'h0, "RESULT_COUNT after rst_n alone");
    reg_check(ADDR_DROP_COUNT, 32'h0, "DROP_COUNT after rst_n alone");
    for (int i = 0; i < 64; i++)
      reg_check(ADDR_LAYER + 12'(i), i == layer_word ? layer_value(layer_data, i) : 32'h0,
                "layer table after rst_n alone, with one write in the first cycle");
    load_layers();
    enable_block();
    wait_sender(8000, "resets, after rst_n alone");
    wait_results(8000, "resets, after rst_n alone");
    check_counters("after rst_n alone");

    // rst_n at stepped points of a track, votes or a scan in flight
    for (int k = 0; k < 6; k++) begin
      ready_mode = READY_RANDOM;
      send_background(next_track, 4, GAP_NONE);
      next_track += 4;
      wait_headers(headers_taken + 1, 4000, "resets, before a stepped rst_n");
      wait_cycles(k * 31 + rand_below(8));
      pulse_send       = 1'b1;
      pulse_send_first = next_track;
      pulse_send_count = 3;
      next_track      += 3;
      reset_pulse(1'b1, 1'b0, reset_time($realtime, 1'b1, 1'b0));
      wait_init_done();
      load_layers();
      enable_block();
      wait_sender(8000, "resets, after a stepped rst_n");
      wait_results(8000, "resets, after a stepped rst_n");
    end
    ready_mode = READY_ALWAYS;
    wait_cycles(300);
    check_counters("after stepped rst_n pulses");

    // cfg_rst_n alone in mid-transfer, traffic goes on
    send_background(next_track, 10, GAP_RANDOM);
    next_track += 10;
    for (int k = 0; k < 6; k++) begin
      requester_follows_reset = k % 2 == 0;
      inject_reset(AT_REQ, 0.01 * rand_below(20000), 1'b0, 1'b1);
      if (k < 2) cfg_access(1'b0, ADDR_ID, 32'h0, 0, value, status);
      else if (k < 4) cfg_access(1'b1, ADDR_CONTROL, 32'h1, 0, value, status);
      else cfg_access(1'b0, ADDR_LAYER + 12'(k), 32'h0, 0, value, status);
      wait_injector();
      if (status == ACC_ACKED && k < 2 && value !== ID_VALUE)
        fail($sformatf("ID read across cfg_rst_n: expected 0x%08h, actual 0x%08h", ID_VALUE, value));
      if (status == ACC_ACKED && k >= 4 && value !== layer_value(layer_mem[k], k))
        fail($sformatf("layer word read across cfg_rst_n: expected 0x%08h, actual 0x%08h",
                       layer_value(layer_mem[k], k), value));
      if (!requester_follows_reset && status != ACC_ACKED)
        fail("request held through cfg_rst_n was not performed");
      requester_follows_reset = 1'b0;
      reg_check(ADDR_ID, ID_VALUE, "first access after cfg_rst_n");
    end
    reg_check(ADDR_CONTROL, 32'h1, "CONTROL after cfg_rst_n");
    wait_sender(20000, "resets, across cfg_rst_n");
    wait_results(20000, "resets, across cfg_rst_n");
    ready_mode = READY_ALWAYS;
    wait_cycles(300);
    check_counters("after cfg_rst_n alone");

    // Both together, in mid-traffic and mid-transfer
    ready_mode = READY_RANDOM;
    send_background(next_track, 12, GAP_NONE);
    next_track += 12;
    wait_headers(headers_taken + 2, 4000, "resets, before both resets");
    wait_cycles(rand_below(100));
    requester_follows_reset = rand_below(2) == 1;
    pulse_send       = 1'b1;
    pulse_send_first = next_track;
    pulse_send_count = 6;
    next_track      += 6;
    inject_reset(AT_REQ, 0.01 * rand_below(20000), 1'b1, 1'b1);
    cfg_access(1'b0, ADDR_RESULT_COUNT, 32'h0, 0, value, status);
    wait_injector();
    if (!requester_follows_reset && status != ACC_ACKED)
      fail("request held through both resets was not performed");
    requester_follows_reset = 1'b0;
    reg_check(ADDR_STATUS, 32'h0, "STATUS after both resets");
    wait_init_done();
    reg_check(ADDR_CONTROL, 32'h0, "CONTROL after both resets");
    reg_check(ADDR_RESULT_COUNT, 32'h0, "RESULT_COUNT after both resets");
    for (int i = 1; i < 64; i += 5) reg_check(ADDR_LAYER + 12'(i), 32'h0, "layer table after both resets");
    load_layers();
    enable_block();
    wait_sender(8000, "resets, after both resets");
    wait_results(8000, "resets, after both resets");
    ready_mode = READY_ALWAYS;
    wait_cycles(300);
    check_counters("after both resets");

    // cfg_req held high across rst_n after cfg_ack
    inject_reset(AT_ACK, (2 + rand_below(30)) * clk_period, 1'b1, 1'b0);
    cfg_access(1'b0, ADDR_ID, 32'h0, 40, value, status);
    wait_injector();
    if (value !== ID_VALUE) fail($sformatf("ID read held across rst_n: actual 0x%08h", value));
    reg_check(ADDR_CONTROL, 32'h0, "read after a request held across rst_n");
    inject_reset(AT_ACK, (2 + rand_below(30)) * clk_period, 1'b1, 1'b0);
    cfg_access(1'b1, ADDR_LAYER + 12'd9, 32'hA5C3_3C5A, 40, value, status);
    wait_injector();
    reg_check(ADDR_LAYER + 12'd9, 32'h0, "write held across rst_n after cfg_ack was repeated");
    reg_check(ADDR_ID, ID_VALUE, "read after a write held across rst_n");

    // rst_n during the memory clear, then enable and a header at once
    reset_pulse(1'b1, 1'b0, reset_time($realtime, 1'b1, 1'b0));
    wait_cycles(10 + rand_below(220));
    reset_pulse(1'b1, 1'b0, reset_time($realtime, 1'b1, 1'b0));
    send_empty_track(8'hA5);
    enable_block();
    reg_check(ADDR_STATUS, 32'h0, "STATUS after rst_n during the memory clear");
    wait_init_done();
    wait_sender(2000, "resets, header-only track after the clear");
    wait_results(2000, "resets, header-only track after the clear");
    load_layers();
    send_tracks(next_track, 8, GAP_NONE);
    next_track += 8;
    wait_results(8000, "resets, after rst_n during the clear");
    wait_cycles(300);
    check_counters("at the end of resets");
    reg_check(ADDR_STATUS, 32'h1, "STATUS at the end of resets");
  endtask

  // Resets in every phase of a register transfer
  function automatic string sweep_kind(int kind);
    case (kind)
      0:       return "rst_n alone";
      1:       return "cfg_rst_n with the requester reset";
      2:       return "cfg_rst_n with cfg_req held";
      3:       return "both resets with the requester reset";
      default: return "both resets with cfg_req held";
    endcase
  endfunction

  task automatic test_reset_sweep();
    int          op;
    int          kind;
    int          step;
    int          status;
    int          word;
    logic [11:0] addr;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    logic [31:0] back;
    bit          use_rst;
    bit          use_cfg;
    bit          req_high;
    realtime     offset;
    longint unsigned duration;
    int          phase_count [0:3];
    int          steps;
    realtime     cut_at;

    release_start_resets();
    reg_read(ADDR_ID, value);
    duration = acc_end_cycle - acc_req_cycle;
    steps    = int'(duration) + 4;
    $display("NOTE register read: cfg_ack after %0d clk cycles, cfg_ack low again after %0d, %0d reset phases",
             acc_ack_cycle - acc_req_cycle, duration, steps);

    for (int k = 0; k < 4; k++) phase_count[k] = 0;
    for (int iteration = 0; iteration < 10 * steps; iteration++) begin
      op      = iteration % 2;
      kind    = (iteration / 2) % 5;
      step    = iteration / 10;
      use_rst = kind == 0 || kind >= 3;
      use_cfg = kind >= 1;
      word    = rand_below(16) * 4 + rand_below(3);
      addr    = ADDR_LAYER + 12'(word);
      old_value = rand32() | 32'h1;
      new_value = ~old_value;
      offset  = step * clk_period + 0.01 * rand_below(int'(clk_period * 100.0));
      reg_write(addr, old_value);

      requester_follows_reset = kind == 1 || kind == 3;
      inject_reset(AT_REQ, offset, use_rst, use_cfg);
      cfg_access(op == 1, addr, new_value, 0, value, status);
      wait_injector();
      requester_follows_reset = 1'b0;
      req_high = req_at_assert;
      cut_at   = assert_time - acc_req_time;
      phase_count[{req_high, ack_at_assert}]++;

      // Read data
      if (op == 0 && status == ACC_ACKED) begin
        if (kind == 0 || kind == 4) begin
          if (req_high && !(kind == 0 && ack_at_assert)) begin
            if (value !== 32'h0)
              fail($sformatf("sweep step %0d (reset %0.2f ns after cfg_req), %s: read performed after rst_n returned 0x%08h, expected 0",
                             step, cut_at, sweep_kind(kind), value));
          end else if (value !== old_value) begin
            fail($sformatf("sweep step %0d (reset %0.2f ns after cfg_req), %s: read returned 0x%08h, expected 0x%08h",
                           step, cut_at, sweep_kind(kind), value, old_value));
          end
        end else if (value !== old_value) begin
          fail($sformatf("sweep step %0d (reset %0.2f ns after cfg_req), %s: read returned 0x%08h, expected 0x%08h",
                         step, cut_at, sweep_kind(kind), value, old_value));
        end
      end
      if ((kind == 0 || kind == 2 || kind == 4) && status != ACC_ACKED)
        fail($sformatf("sweep step %0d (reset %0.2f ns after cfg_req), %s: request not performed", step, cut_at, sweep_kind(kind)));

      // First access after the reset ends
      if (kind == 1 || kind == 3) reg_check(ADDR_ID, ID_VALUE, "first access after a cut transfer");

      // Written value
      if (op == 1) begin
        reg_read(addr, back);
        case (kind)
          0: begin
            value = (req_high && !ack_at_assert) ? new_value : 32'h0;
            if (back !== value)
              fail($sformatf("sweep step %0d (reset %0.2f ns after cfg_req), rst_n alone during a write: word 0x%03h reads 0x%08h, expected 0x%08h",
                             step, cut_at, addr, back, value));
          end
          1: begin
            if (req_high && !ack_at_assert) begin
              if (back !== old_value && back !== new_value)
                fail($sformatf("sweep step %0d (reset %0.2f ns after cfg_req), cut write: word 0x%03h reads 0x%08h, neither 0x%08h nor 0x%08h",
                               step, cut_at, addr, back, old_value, new_value));
            end else if (back !== new_value) begin
              fail($sformatf("sweep step %0d (reset %0.2f ns after cfg_req), cfg_rst_n after a write: word 0x%03h reads 0x%08h, expected 0x%08h",
                             step, cut_at, addr, back, new_value));
            end
          end
          2: begin
            if (back !== new_value)
              fail($sformatf("sweep step %0d (reset %0.2f ns after cfg_req), write held through cfg_rst_n: word 0x%03h reads 0x%08h, expected 0x%08h",
                             step, cut_at, addr, back, new_value));
          end
          3: begin
            if (req_high) begin
              if (back !== 32'h0 && back !== new_value)
                fail($sformatf("sweep step %0d (reset %0.2f ns after cfg_req), write cut by both resets: word 0x%03h reads 0x%08h, neither 0 nor 0x%08h",
                               step, cut_at, addr, back, new_value));
            end else if (back !== 32'h0) begin
              fail($sformatf("sweep step %0d (reset %0.2f ns after cfg_req), both resets after a write: word 0x%03h reads 0x%08h, expected 0",
                             step, cut_at, addr, back));
            end
          end
          default: begin
            value = req_high ? new_value : 32'h0;
            if (back !== value)
              fail($sformatf("sweep step %0d (reset %0.2f ns after cfg_req), write held through both resets: word 0x%03h reads 0x%08h, expected 0x%08h",
                             step, cut_at, addr, back, value));
          end
        endcase
      end
    end
    $display("NOTE sweep: resets with the port idle %0d, with cfg_ack falling %0d, before cfg_ack %0d, with cfg_ack and cfg_req high %0d",
             phase_count[0], phase_count[1], phase_count[2], phase_count[3]);
    reg_check(ADDR_ID, ID_VALUE, "ID after the sweep");
    reg_check(ADDR_CONTROL, 32'h0, "CONTROL after the sweep");
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    prng = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (prng == 32'h0) prng = 32'h1;
    clk_phase = 0.5 + 0.01 * rand_below(int'(clk_period * 40.0));
    cfg_phase = 1.37 + 0.01 * rand_below(1700);
    $display("NOTE test %s, seed %0d, clk %0.3f ns, cfg_clk %0.1f ns starting at %0.2f ns",
             test_name, seed, clk_period, CFG_PERIOD, cfg_phase);

    clocks_go = 1'b1;

    // Both resets start high and fall after 120 ns. By then the reset
    // synchronizers of a netlist started from a random state have settled, so
    // the assertion gives every flip-flop a falling reset edge, even one
    // behind a stopped clock gate.
    wait_until(reset_time(120.0, 1'b0, 1'b0));
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;

    case (test_name)
      "workload":     begin watchdog_ns = 2.0e5; test_id = 1; end
      "lone":         begin watchdog_ns = 1.5e5; test_id = 2; end
      "backpressure": begin watchdog_ns = 5.0e5; test_id = 3; end
      "registers":    begin watchdog_ns = 6.0e5; test_id = 4; end
      "resets":       begin watchdog_ns = 5.0e5; test_id = 5; end
      "reset_sweep":  begin watchdog_ns = 6.0e5; test_id = 6; end
      "malformed":    begin watchdog_ns = 2.0e5; test_id = 7; end
      "range":        begin watchdog_ns = 2.0e5; test_id = 7; end
      "random":       begin watchdog_ns = 5.0e5; test_id = 7; end
      "reuse":        begin watchdog_ns = 4.0e5; test_id = 8; end
      "swap":         begin watchdog_ns = 2.0e5; test_id = 9; end
      default:        abort_run($sformatf("unknown test %s", test_name));
    endcase
  end

  // Clock sources
  initial begin : clk_source
    wait (clocks_go);
    #(clk_phase);
    forever begin
      clk = ~clk;
      #(clk_period / 2.0);
    end
  end

  initial begin : cfg_clk_source
    wait (clocks_go);
    #(cfg_phase);
    forever begin
      cfg_clk = ~cfg_clk;
      #(CFG_PERIOD / 2.0);
    end
  end

  // Each run in its own process
  initial begin : run_workload
    wait (test_id == 1);
    test_workload();
    finish_run();
  end

  initial begin : run_lone
    wait (test_id == 2);
    test_lone();
    finish_run();
  end

  initial begin : run_backpressure
    wait (test_id == 3);
    test_backpressure();
    finish_run();
  end

  initial begin : run_registers
    wait (test_id == 4);
    test_registers();
    finish_run();
  end

  initial begin : run_resets
    wait (test_id == 5);
    test_resets();
    finish_run();
  end

  initial begin : run_reset_sweep
    wait (test_id == 6);
    test_reset_sweep();
    finish_run();
  end

  initial begin : run_sets
    wait (test_id == 7);
    test_set(test_name, 1'b0);
    finish_run();
  end

  initial begin : run_reuse
    wait (test_id == 8);
    test_set("reuse", 1'b1);
    finish_run();
  end

  initial begin : run_swap
    wait (test_id == 9);
    test_swap();
    finish_run();
  end

endmodule
