// =============================================================================
// scan_tb.v : scan shift through every chain of the netlist
// =============================================================================

`timescale 1ns / 1ps

module scan_tb;

  `include "scan_chains.vh"

  localparam integer CHAINS  = 16;
  localparam integer PERIOD  = 17;
  localparam real    HALF_NS = 20.0;

  // ---------------------------------------------------------------------------
  // Ports and design
  // ---------------------------------------------------------------------------

  reg         clk       = 1'b0;
  reg         cfg_clk   = 1'b0;
  reg         rst_n     = 1'b1;
  reg         cfg_rst_n = 1'b1;
  reg         test_mode = 1'b1;
  reg         scan_en   = 1'b1;
  reg  [15:0] scan_in   = 16'h0;
  wire [15:0] scan_out;
  wire        trk_ready;
  wire        res_valid;
  wire [63:0] res_data;
  wire        cfg_ack;
  wire [31:0] cfg_rdata;

  caulk_zf dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .trk_valid (1'b0),
    .trk_ready (trk_ready),
    .trk_last  (1'b0),
    .trk_data  (32'h0),
    .res_valid (res_valid),
    .res_ready (1'b0),
    .res_data  (res_data),
    .cfg_req   (1'b0),
    .cfg_we    (1'b0),
    .cfg_addr  (12'h0),
    .cfg_wdata (32'h0),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // both clocks at the shift period, in phase
  always #(HALF_NS) clk = ~clk;
  always #(HALF_NS) cfg_clk = ~cfg_clk;

  // ---------------------------------------------------------------------------
  // Pattern
  // ---------------------------------------------------------------------------

  // A single one walks through every chain, at a phase of its own, so a
  // swap, a wrong length or a break shows as a misplaced or missing one.
  function pattern(input integer chain, input integer step);
    pattern = ((step + chain) % PERIOD) == 0;
  endfunction

  function integer length_of(input integer chain);
    length_of = CHAIN_LENGTH[chain*16 +: 16];
  endfunction

  integer longest;
  integer steps;
  integer chain;
  integer step;
  integer checked [0:CHAINS-1];
  integer errors  [0:CHAINS-1];
  integer first   [0:CHAINS-1];
  integer failed;
  reg     expected;

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------

  // Step k is the k-th rising edge. Its input is applied on the falling edge
  // before it, and scan_out after it shows the input of step k - L + 1.
  initial begin
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (length_of(chain) > longest) longest = length_of(chain);
      checked[chain] = 0;
      errors[chain]  = 0;
      first[chain]   = -1;
    end
    steps = longest + 2 * PERIOD;

    for (chain = 0; chain < CHAINS; chain = chain + 1)
      scan_in[chain] = pattern(chain, 1);

    for (step = 1; step <= steps; step = step + 1) begin
      @(negedge clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (length_of(chain) > 0 && step >= length_of(chain)) begin
          expected = pattern(chain, step - length_of(chain) + 1) ^ CHAIN_INVERT[chain];
          checked[chain] = checked[chain] + 1;
          if (scan_out[chain] !== expected) begin
            errors[chain] = errors[chain] + 1;
            if (first[chain] < 0) first[chain] = step;
          end
        end
        scan_in[chain] = pattern(chain, step + 1);
      end
    end

    // -------------------------------------------------------------------------
    // Report
    // -------------------------------------------------------------------------

    failed = 0;
    $display("chain  length  checked  errors  first  result");
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (length_of(chain) == 0) begin
        $display("%5d  %6s  %7d  %6s  %5s  FAIL (not traced)", chain, "-", 0, "-", "-");
        failed = failed + 1;
      end else if (errors[chain] > 0 || checked[chain] < 16) begin
        $display("%5d  %6d  %7d  %6d  %5d  FAIL", chain, length_of(chain), checked[chain],
                 errors[chain], first[chain]);
        failed = failed + 1;
      end else begin
        $display("%5d  %6d  %7d  %6d  %5s  PASS", chain, length_of(chain), checked[chain],
                 errors[chain], "-");
      end
    end
    $display("%0d shift cycles at %0.1f ns on clk and cfg_clk, test_mode 1, scan_en 1, resets high",
             steps, 2.0 * HALF_NS);
    $display("one walking 1 in %0d bits per chain, phase set by chain number", PERIOD);
    if (failed == 0) $display("SCAN PASS");
    else $display("SCAN FAIL %0d chains", failed);
    $finish;
  end

endmodule
