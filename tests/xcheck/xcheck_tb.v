// =============================================================================
// xcheck_tb.v : unknown control outputs after reset
// =============================================================================

`timescale 1ns / 1ps

module xcheck_tb;

  localparam real    CLK_HALF     = 3.65;
  localparam real    CFG_HALF     = 10.0;
  localparam real    CFG_OFFSET   = 3.0;
  localparam real    RESET_AT     = 20.5;
  localparam integer RESET_CYCLES = 8;
  localparam integer WINDOW       = 400;
  localparam integer TIMEOUT      = 5000;
  localparam [7:0]   TRACK_ID     = 8'hA5;
  // revisions 1.1 and 1.2: ID and the accept bit at min_count 0
`ifdef REVISION_1_2
  localparam [31:0]  ID_VALUE     = 32'h435A_0102;
  localparam [63:0]  EMPTY_RESULT = {15'h0, 1'b1, 40'h0, TRACK_ID};
`elsif REVISION_1_1
  localparam [31:0]  ID_VALUE     = 32'h435A_0101;
  localparam [63:0]  EMPTY_RESULT = {15'h0, 1'b1, 40'h0, TRACK_ID};
`else
  localparam [31:0]  ID_VALUE     = 32'h435A_0100;
  localparam [63:0]  EMPTY_RESULT = {56'h0, TRACK_ID};
`endif
  localparam [31:0]  LAYER_WORD   = 32'h1234_5678;

  // ---------------------------------------------------------------------------
  // Ports and design
  // ---------------------------------------------------------------------------

  reg         clk       = 1'b0;
  reg         cfg_clk   = 1'b0;
  reg         rst_n     = 1'b1;
  reg         cfg_rst_n = 1'b1;
  reg         trk_valid = 1'b0;
  wire        trk_ready;
  reg         trk_last  = 1'b0;
  reg  [31:0] trk_data  = 32'h0;
  wire        res_valid;
  reg         res_ready = 1'b1;
  wire [63:0] res_data;
  reg         cfg_req   = 1'b0;
  reg         cfg_we    = 1'b0;
  reg  [11:0] cfg_addr  = 12'h0;
  reg  [31:0] cfg_wdata = 32'h0;
  wire        cfg_ack;
  wire [31:0] cfg_rdata;
  wire [15:0] scan_out;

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
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (16'h0),
    .scan_out  (scan_out)
  );

  always #(CLK_HALF) clk = ~clk;

  initial begin
    #(CFG_OFFSET);
    forever #(CFG_HALF) cfg_clk = ~cfg_clk;
  end

  // ---------------------------------------------------------------------------
  // Unknown monitors
  // ---------------------------------------------------------------------------

  integer failures      = 0;
  integer clk_edges     = 0;
  integer cfg_edges     = 0;
  integer x_trk_ready   = 0;
  integer x_res_valid   = 0;
  integer x_res_data    = 0;
  integer x_cfg_ack     = 0;
  integer x_cfg_rdata   = 0;
  integer valid_edges   = 0;
  integer ack_edges     = 0;
  integer results       = 0;
  reg     clk_armed     = 1'b0;
  reg     cfg_armed     = 1'b0;
  reg     [63:0] result = 64'h0;

  task report_x(input [8*12-1:0] name, input [63:0] value, inout integer count);
    begin
      if (count < 5)
        $display("X %0.2f ns: %0s = %h", $realtime, name, value);
      count = count + 1;
    end
  endtask

  // values as the neighbour captures them, on the rising edge
  always @(posedge clk) if (clk_armed) begin
    clk_edges = clk_edges + 1;
    if (^trk_ready === 1'bx) report_x("trk_ready", trk_ready, x_trk_ready);
    if (^res_valid === 1'bx) report_x("res_valid", res_valid, x_res_valid);
    if (res_valid === 1'b1) begin
      valid_edges = valid_edges + 1;
      if (^res_data === 1'bx) report_x("res_data", res_data, x_res_data);
      if (res_ready) begin
        results = results + 1;
        result  = res_data;
      end
    end
  end

  always @(posedge cfg_clk) if (cfg_armed) begin
    cfg_edges = cfg_edges + 1;
    if (^cfg_ack === 1'bx) report_x("cfg_ack", cfg_ack, x_cfg_ack);
    if (cfg_ack === 1'b1) begin
      ack_edges = ack_edges + 1;
      if (^cfg_rdata === 1'bx) report_x("cfg_rdata", cfg_rdata, x_cfg_rdata);
    end
  end

  // ---------------------------------------------------------------------------
  // Register access
  // ---------------------------------------------------------------------------

  task access(input we, input [11:0] addr, input [31:0] wdata, output [31:0] rdata);
    integer waited;
    begin
      @(negedge cfg_clk);
      cfg_req   = 1'b1;
      cfg_we    = we;
      cfg_addr  = addr;
      cfg_wdata = wdata;
      waited    = 0;
      while (cfg_ack !== 1'b1 && waited < 100) begin
        @(negedge cfg_clk);
        waited = waited + 1;
      end
      rdata   = cfg_rdata;
      cfg_req = 1'b0;
      while (cfg_ack !== 1'b0 && waited < 200) begin
        @(negedge cfg_clk);
        waited = waited + 1;
      end
      if (waited >= 100) begin
        $display("FAIL register access at 0x%h not acknowledged", addr);
        failures = failures + 1;
      end
    end
  endtask

  task expect_word(input [8*16-1:0] name, input [31:0] actual, input [31:0] expected);
    begin
      if (actual !== expected) begin
        $display("FAIL %0s read %h, expected %h", name, actual, expected);
        failures = failures + 1;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  reg [31:0] word;
  integer    cycles;
  integer    total_x;

  // Every flip-flop and memory word starts unknown. Both resets are held
  // for exactly their minimum length and released away from clock edges.
  initial begin
    #(RESET_AT);
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    fork
      begin
        #(RESET_CYCLES * 2.0 * CLK_HALF);
        rst_n = 1'b1;
        clk_armed = 1'b1;
      end
      begin
        #(RESET_CYCLES * 2.0 * CFG_HALF);
        cfg_rst_n = 1'b1;
        cfg_armed = 1'b1;
      end
    join

    // registers
    access(1'b1, 12'h001, 32'h1, word);
    access(1'b0, 12'h000, 32'h0, word);
    expect_word("ID", word, ID_VALUE);
    access(1'b1, 12'h100, LAYER_WORD, word);
    access(1'b0, 12'h100, 32'h0, word);
    expect_word("LAYER_0_W0", word, LAYER_WORD);
    access(1'b0, 12'h001, 32'h0, word);
    expect_word("CONTROL", word, 32'h1);

    // header-only track
    @(negedge clk);
    cycles = 0;
    while (trk_ready !== 1'b1 && cycles < TIMEOUT) begin
      @(negedge clk);
      cycles = cycles + 1;
    end
    trk_valid = 1'b1;
    trk_last  = 1'b1;
    trk_data  = {12'h123, 12'h456, TRACK_ID};
    @(negedge clk);
    trk_valid = 1'b0;
    trk_last  = 1'b0;
    trk_data  = 32'h0;

    cycles = 0;
    while (results == 0 && cycles < TIMEOUT) begin
      @(negedge clk);
      cycles = cycles + 1;
    end
    if (results == 0) begin
      $display("FAIL no result within %0d cycles", TIMEOUT);
      failures = failures + 1;
    end else if (result !== EMPTY_RESULT) begin
      $display("FAIL result %h, expected the empty result %h", result, EMPTY_RESULT);
      failures = failures + 1;
    end

    access(1'b0, 12'h002, 32'h0, word);
    expect_word("STATUS", word, 32'h1);

    while (clk_edges < WINDOW + 20) @(negedge clk);

    // -------------------------------------------------------------------------
    // Report
    // -------------------------------------------------------------------------

    total_x = x_trk_ready + x_res_valid + x_res_data + x_cfg_ack + x_cfg_rdata;
    $display("output     edges  unknown");
    $display("trk_ready  %5d  %7d", clk_edges, x_trk_ready);
    $display("res_valid  %5d  %7d", clk_edges, x_res_valid);
    $display("res_data   %5d  %7d  (edges with res_valid high)", valid_edges, x_res_data);
    $display("cfg_ack    %5d  %7d", cfg_edges, x_cfg_ack);
    $display("cfg_rdata  %5d  %7d  (edges with cfg_ack high)", ack_edges, x_cfg_rdata);
    $display("%0d clk and %0d cfg_clk edges after release, resets of 8 cycles each, %0d results",
             clk_edges, cfg_edges, results);
    $display("registers: CONTROL written and read, ID read, LAYER_0_W0 written and read,");
    $display("           STATUS read after the result; %0d failed checks", failures);
    if (results > 0) $display("header-only track %h: result word %h", TRACK_ID, result);
    if (total_x == 0 && failures == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL %0d unknown samples, %0d failed checks", total_x, failures);
    $finish;
  end

endmodule
