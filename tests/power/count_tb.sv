// =============================================================================
// count_tb.sv : macro access and gated edge count bench
// =============================================================================

`timescale 1ns / 1ps

module count_tb;

  // ---------------------------------------------------------------------------
  // Design under check and reference
  // ---------------------------------------------------------------------------

  czf_tb bench ();

  wire        reference_trk_ready;
  wire        reference_res_valid;
  wire [63:0] reference_res_data;
  wire        reference_cfg_ack;
  wire [31:0] reference_cfg_rdata;
  wire [15:0] reference_scan_out;

  // Revision 1.1 runs on the bench's own input signals, so both designs see
  // exactly the same stimulus for as long as their outputs agree.
  ref_caulk_zf reference (
    .clk       (bench.clk),
    .rst_n     (bench.rst_n),
    .cfg_clk   (bench.cfg_clk),
    .cfg_rst_n (bench.cfg_rst_n),
    .trk_valid (bench.trk_valid),
    .trk_ready (reference_trk_ready),
    .trk_last  (bench.trk_last),
    .trk_data  (bench.trk_data),
    .res_valid (reference_res_valid),
    .res_ready (bench.res_ready),
    .res_data  (reference_res_data),
    .cfg_req   (bench.cfg_req),
    .cfg_we    (bench.cfg_we),
    .cfg_addr  (bench.cfg_addr),
    .cfg_wdata (bench.cfg_wdata),
    .cfg_ack   (reference_cfg_ack),
    .cfg_rdata (reference_cfg_rdata),
    .test_mode (bench.test_mode),
    .scan_en   (bench.scan_en),
    .scan_in   (bench.scan_in),
    .scan_out  (reference_scan_out)
  );

  // ---------------------------------------------------------------------------
  // Macro pins
  // ---------------------------------------------------------------------------

  logic [7:0]  dut_a_men;
  logic [7:0]  dut_a_wen;
  logic [7:0]  dut_a_addr [0:7];
  logic [15:0] dut_a_din  [0:7];
  logic [7:0]  dut_b_men;
  logic [7:0]  dut_b_ren;
  logic [7:0]  dut_b_addr [0:7];
  logic [15:0] dut_b_dout [0:7];

  logic [7:0]  ref_a_en;
  logic [7:0]  ref_a_addr [0:7];
  logic [15:0] ref_a_din  [0:7];
  logic [7:0]  ref_b_en;
  logic [7:0]  ref_b_addr [0:7];
  logic [15:0] ref_b_dout [0:7];
  logic [7:0]  ref_scan_read;

  // ---------------------------------------------------------------------------
  // Window
  // ---------------------------------------------------------------------------

  int          clear_lag  = 0;
  bit          reset_seen = 1'b0;
  bit          window     = 1'b0;
  int unsigned cycles     = 0;
  int unsigned misses     = 0;

  // Pins are sampled on the falling edge, where they hold what the macros
  // take on the next rising edge.
  always @(negedge bench.clk) begin
    if (!bench.rst_n) reset_seen <= 1'b1;
    else if (reset_seen) window <= 1'b1;
    if (window) cycles <= cycles + 1;
  end

  function automatic void miss(string message);
    misses++;
    if (misses <= 20) $display("COUNT MISS cycle %0d: %s", cycles, message);
  endfunction

  // ---------------------------------------------------------------------------
  // Ports in lock step
  // ---------------------------------------------------------------------------

  always @(negedge bench.clk) begin
    if (window) begin
      if (bench.trk_ready !== reference_trk_ready)
        miss($sformatf("trk_ready %b, revision 1.1 %b", bench.trk_ready, reference_trk_ready));
      if (bench.res_valid !== reference_res_valid)
        miss($sformatf("res_valid %b, revision 1.1 %b", bench.res_valid, reference_res_valid));
      if (bench.res_valid && bench.res_data !== reference_res_data)
        miss($sformatf("res_data %h, revision 1.1 %h", bench.res_data, reference_res_data));
      if (bench.cfg_ack !== reference_cfg_ack)
        miss($sformatf("cfg_ack %b, revision 1.1 %b", bench.cfg_ack, reference_cfg_ack));
      if (bench.cfg_ack && bench.cfg_rdata !== reference_cfg_rdata)
        miss($sformatf("cfg_rdata %h, revision 1.1 %h", bench.cfg_rdata, reference_cfg_rdata));
    end
  end

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [31:0] due;
    logic [7:0]  addr;
    logic [15:0] data;
  } write_t;

  int unsigned writes     [0:7];
  int unsigned reads      [0:7];
  int unsigned left_out   [0:7];
  int unsigned still_due  [0:7];

  for (genvar b = 0; b < 8; b++) begin : g_bank
    write_t      pending [$];
    logic [15:0] shadow  [0:255];
    bit          known   [0:255];
    bit          scan_previous = 1'b0;
    bit          read_previous = 1'b0;

    initial begin
      writes[b]     = 0;
      reads[b]      = 0;
      left_out[b] = 0;
      still_due[b]  = 0;
      for (int a = 0; a < 256; a++) known[a] = 1'b0;
    end

    // A write of 1.1 that the design leaves out must find its word there.
    function automatic void settle(write_t entry);
      left_out[b]++;
      if (!known[entry.addr])
        miss($sformatf("bank %0d: write of %h to word %0d left out, word never written",
                       b, entry.data, entry.addr));
      else if (shadow[entry.addr] !== entry.data)
        miss($sformatf("bank %0d: write of %h to word %0d left out, word holds %h",
                       b, entry.data, entry.addr, shadow[entry.addr]));
    endfunction

    always @(negedge bench.clk) begin
      write_t entry;
      bit     matched;
      if (window) begin

        // 1.1 writes, due with the design's own delay
        // A write after a scan read is the clear of that row.
        if (ref_a_en[b]) begin
          entry.due  = cycles + (scan_previous ? clear_lag : 0);
          entry.addr = ref_a_addr[b];
          entry.data = ref_a_din[b];
          pending.push_back(entry);
        end
        scan_previous = ref_scan_read[b];

        // port A of the design
        if (dut_a_men[b] !== dut_a_wen[b])
          miss($sformatf("bank %0d: A_MEN %b, A_WEN %b", b, dut_a_men[b], dut_a_wen[b]));
        matched = 1'b0;
        if (dut_a_men[b] && dut_a_wen[b]) begin
          writes[b]++;
          while (pending.size() > 0 && pending[0].due <= cycles && !matched) begin
            entry = pending.pop_front();
            if (entry.due == cycles && entry.addr == dut_a_addr[b] && entry.data == dut_a_din[b])
              matched = 1'b1;
            else
              settle(entry);
          end
          if (!matched)
            miss($sformatf("bank %0d: write of %h to word %0d, none of 1.1 due",
                           b, dut_a_din[b], dut_a_addr[b]));
          shadow[dut_a_addr[b]] = dut_a_din[b];
          known[dut_a_addr[b]]  = 1'b1;
        end
        while (pending.size() > 0 && pending[0].due <= cycles) settle(pending.pop_front());

        // port B
        if (dut_b_men[b] !== dut_b_ren[b])
          miss($sformatf("bank %0d: B_MEN %b, B_REN %b", b, dut_b_men[b], dut_b_ren[b]));
        if (read_previous && dut_b_dout[b] !== ref_b_dout[b])
          miss($sformatf("bank %0d: read data %h, revision 1.1 %h", b, dut_b_dout[b], ref_b_dout[b]));
        if (dut_b_men[b] !== ref_b_en[b])
          miss($sformatf("bank %0d: read enable %b, revision 1.1 %b", b, dut_b_men[b], ref_b_en[b]));
        else if (ref_b_en[b] && dut_b_addr[b] !== ref_b_addr[b])
          miss($sformatf("bank %0d: read of word %0d, revision 1.1 word %0d", b, dut_b_addr[b], ref_b_addr[b]));
        if (dut_b_men[b] && dut_b_ren[b]) reads[b]++;
        read_previous = dut_b_men[b] & ref_b_en[b];
        still_due[b]  = pending.size();
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Probes and edge counters
  // ---------------------------------------------------------------------------

  `include "count_probes.svh"

  // ---------------------------------------------------------------------------
  // Report
  // ---------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("clear_lag=%d", clear_lag));
  end

  final begin
    int due;
    due = 0;
    for (int b = 0; b < 8; b++) due += still_due[b];
    $display("COUNT window %0d cycles, clear lag %0d", cycles, clear_lag);
    for (int b = 0; b < 8; b++)
      $display("COUNT bank %0d writes %0d reads %0d left_out %0d", b, writes[b], reads[b], left_out[b]);
    $display("COUNT words differing from 1.1 at the end %0d", words_differing());
    $display("COUNT writes of 1.1 still due %0d", due);
    $display("COUNT misses %0d", misses);
  end

endmodule
