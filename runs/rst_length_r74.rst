.. ============================================================================
.. rst_length_r74.rst : run r74, the minimum length of rst_n in revision 1.2
.. ============================================================================

==========================================
r74 rst_n length at a slow cfg_clk
==========================================

1 Run
=====

Revision 1.2's front end drops its internal request on the ``cfg_clk``
edge after ``cfg_ack`` rises. r74 asked how long ``rst_n`` alone must last
after that rise so that the ``clk`` side does not leave reset with the
request still high and perform the acknowledged request again. It is a
scratch simulation, not part of the testbench: the module ``rst_len_tb``
given in section 3, built with the Verilator command of sign-off's bench
(``--timing``, ``-DFUNCTIONAL``, ``--x-initial unique``) against the 1.2
RTL of commit 9c40233 (``make mbist-src``) and against the flattened
routed netlist of run r70 with sign-off's cell and macro models, and run
with ``+verilator+seed+1``.

Each trial writes ``MIN_COUNT`` (0x006) with 6 or ``CONTROL`` (0x001)
with 1. ``rst_n`` falls alone at an offset after the ``cfg_clk`` edge on
which ``cfg_ack`` rises and is held for the length under test, while the
requester drops ``cfg_req`` on the next ``cfg_clk`` edge. After
``STATUS.init_done`` the register is read. A trial is wrong when the read
is not zero or ``trk_ready`` is high 20 ``clk`` cycles after the read,
since after the reset ``MIN_COUNT`` and ``CONTROL`` must be zero
(interface specification, section 6.2). ``clk`` runs at 7.3 ns.

2 Results
=========

Offsets at 20 steps across one ``cfg_clk`` period, 40 trials for each
period and length. The RTL and the routed netlist gave the same lines::

    SUMMARY cfg_clk 20.0 ns rst_n 58.4 ns: 0 of 40 trials wrong
    SUMMARY cfg_clk 40.0 ns rst_n 58.4 ns: 0 of 40 trials wrong
    SUMMARY cfg_clk 100.0 ns rst_n 58.4 ns: 5 of 40 trials wrong
    SUMMARY cfg_clk 100.0 ns rst_n 100.0 ns: 0 of 40 trials wrong
    SUMMARY cfg_clk 150.0 ns rst_n 58.4 ns: 16 of 40 trials wrong
    SUMMARY cfg_clk 150.0 ns rst_n 150.0 ns: 0 of 40 trials wrong
    WRONG MIN_COUNT addr 006 cfg_clk 100.0 offset 0.00 len 58.4: reads 6 trk_ready 0
    WRONG CONTROL addr 001 cfg_clk 100.0 offset 0.00 len 58.4: reads 1 trk_ready 1

(At 20 and 40 ns, 8 ``clk`` cycles are longer than one ``cfg_clk``
cycle, so both lengths are 58.4 ns and the line is printed twice.) Every
wrong trial has ``rst_n`` falling within 53 ns of the rise of
``cfg_ack``. A second build of the same module on the RTL, with
offsets at 40 steps (80 trials for each period and length), gave the
threshold::

    cfg_clk (ns)      60   70   80   85   90   95
    rst_n 58.4 ns      0    0    0    0    1    5    trials wrong of 80
    rst_n one period   0    0    0    0    0    0

The ``clk`` side leaves reset four ``clk`` edges after ``rst_n`` rises
(specification section 2.2), so a reset of 8 ``clk`` cycles that falls
early in the cycle after the rise of ``cfg_ack`` ends before the request
is dropped once the ``cfg_clk`` period passes about 12 ``clk`` cycles
(87.6 ns). The interface specification now gives ``rst_n`` in revision
1.2 as 8 ``clk`` cycles and also one ``cfg_clk`` cycle (section 6.1); at
that length no trial was wrong. Not run: a self-test start
(``MBIST_CONTROL``) in place of the two registers, and any timing other
than zero delay.

3 The scratch module
====================

::

    // Scratch bench (not part of the project): rst_n alone just after cfg_ack
    // rises on a write, at several cfg_clk periods and two rst_n lengths.
    `timescale 1ns/1ps
    module rst_len_tb;
      logic clk = 0, cfg_clk = 0, rst_n = 0, cfg_rst_n = 0;
      logic trk_valid = 0, trk_last = 0, res_ready = 1;
      logic [31:0] trk_data = 0;
      wire trk_ready, res_valid; wire [63:0] res_data;
      logic cfg_req = 0, cfg_we = 0; logic [11:0] cfg_addr = 0; logic [31:0] cfg_wdata = 0;
      wire cfg_ack; wire [31:0] cfg_rdata; wire [15:0] scan_out;
      real clk_p = 7.3, cfg_p = 20.0;
      always #(clk_p/2) clk = ~clk;
      always #(cfg_p/2) cfg_clk = ~cfg_clk;
      caulk_zf dut (.clk(clk), .rst_n(rst_n), .cfg_clk(cfg_clk), .cfg_rst_n(cfg_rst_n),
        .trk_valid(trk_valid), .trk_ready(trk_ready), .trk_last(trk_last), .trk_data(trk_data),
        .res_valid(res_valid), .res_ready(res_ready), .res_data(res_data),
        .cfg_req(cfg_req), .cfg_we(cfg_we), .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata),
        .cfg_ack(cfg_ack), .cfg_rdata(cfg_rdata), .test_mode(1'b0), .scan_en(1'b0),
        .scan_in(16'd0), .scan_out(scan_out));
    
      int errors = 0, trials = 0, wrong_at[string];
    
      task automatic access(input bit we, input [11:0] a, input [31:0] d, output [31:0] q);
        @(posedge cfg_clk); #1;
        cfg_we = we; cfg_addr = a; cfg_wdata = d; cfg_req = 1;
        do @(posedge cfg_clk); while (!cfg_ack);
        q = cfg_rdata; #1; cfg_req = 0;
        do @(posedge cfg_clk); while (cfg_ack);
      endtask
    
      task automatic wait_init();
        logic [31:0] q;
        do access(0, 12'h002, 0, q); while (!q[0]);
      endtask
    
      // write value to addr; rst_n falls offset ns after the cfg_clk edge on
      // which cfg_ack rises and is held len ns
      task automatic trial(input [11:0] a, input [31:0] v, input real offset, input real len, input string tag);
        logic [31:0] q, q2; bit bad;
        @(posedge cfg_clk); #1;
        cfg_we = 1; cfg_addr = a; cfg_wdata = v; cfg_req = 1;
        @(posedge cfg_ack);
        fork
          begin #(offset); rst_n = 0; #(len); rst_n = 1; end
          begin @(posedge cfg_clk); #1; cfg_req = 0; do @(posedge cfg_clk); while (cfg_ack); end
        join
        wait_init();
        access(0, a, 0, q);
        repeat (20) @(posedge clk);
        bad = (q != 0) || trk_ready;
        trials++;
        if (bad) begin
          errors++;
          $display("WRONG %s addr %03h cfg_clk %0.1f offset %0.2f len %0.1f: reads %0d trk_ready %0b", tag, a, cfg_p, offset, len, q, trk_ready);
        end
      endtask
    
      initial begin
        real periods[4] = '{20.0, 40.0, 100.0, 150.0};
        real len; int bad0;
        #(200); cfg_rst_n = 1; #(100); rst_n = 1;
        foreach (periods[p]) begin
          cfg_p = periods[p];
          // full reset at the new ratio
          cfg_rst_n = 0; rst_n = 0; #(10 * cfg_p); cfg_rst_n = 1; rst_n = 1;
          wait_init();
          for (int l = 0; l < 2; l++) begin
            len = (l == 0) ? 8 * clk_p : ((8 * clk_p > cfg_p) ? 8 * clk_p : cfg_p);
            bad0 = errors;
            for (int s = 0; s < 20; s++) begin
              trial(12'h006, 6, s * cfg_p / 20.0, len, "MIN_COUNT");
              trial(12'h001, 1, s * cfg_p / 20.0, len, "CONTROL");
            end
            $display("SUMMARY cfg_clk %0.1f ns rst_n %0.1f ns: %0d of 40 trials wrong", cfg_p, len, errors - bad0);
          end
        end
        $display("DONE trials %0d wrong %0d", trials, errors);
        $finish;
      end
    endmodule
