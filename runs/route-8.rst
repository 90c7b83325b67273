===============================================================================
Run route-8: route-7's flow from a clean checkout, by make signoff
===============================================================================

1 Run
===============================================================================

Run route-8 ran `make signoff SIGNOFF_ARGS=--record` on a clean clone of
commit 96598b5 (the flow of run route-7) with an empty build folder, on 8
threads (detailed routing on 12): synthesis, floorplan, scan swap, power
grid, placement, stitch, tree stage, shift hold stage, global and detailed
routing, the ECO stage (held off), the final stage, the GDS, then `signoff
run signoff/lmb.toml -j 8 --record` and the own checks with their bad
inputs (tests/signoff.sh). It is the first run that went from a clean
checkout to GDS and sign-off in one command; route-7 had taken route-6's
synthesis and placement.

The clone's signoff/pending held the rows of commit 96598b5, written for
run route-5; route-7's rows came with commit 9f06262, after the clone.

=====================================  ===========================
Stage                                  Took
=====================================  ===========================
Synthesis                              4 minutes
Floorplan to placement, stitch         18 minutes
Tree stage, shift hold stage           15 minutes
Global route                           34 minutes
Detailed route (one pass, fill)        53 minutes (the pass 43.6)
ECO (passed through), final, GDS       8 minutes
Sign-off                               50 minutes
=====================================  ===========================

The clean-clone CI run of the same commit and two trials shared the
machine during parts of the run (runs/offset-trial-1.rst,
runs/hold-trials.rst), so the stage times are long for global and
detailed routing.

2 Reproduction
===============================================================================

Every figure that route-7 recorded came out the same:

=========================================  ===================  ===================
Figure                                     route-7              route-8
=========================================  ===================  ===================
Synthesized cells (signoff size)           71,667               71,667
Core, die                                  369.36 x 92.34,      the same
                                           371.52 x 94.50 um
Tree stage: hold buffers, WNS, hold, TNS   4,959, -79.7, 13.0,  the same
                                           -491.4 ps
Taps (macro A, macro B, acknowledge)       308.5, 370.6, 285.9  the same
Shift hold stage                           299 buffers          299 buffers
Global route after repair                  -33.3 / 14.8 ps,     the same
                                           TNS -176.1 ps
Detailed route markers                     23,884               23,884
Design area                                20,619 um2           20,619 um2
Final stage (own report)                   -42.2 / 7.9 ps,      the same
                                           TNS -289.7 ps
Sign-off figures (runs/signoff.csv)        17 figures           the same 17 values
=========================================  ===================  ===================

3 Sign-off
===============================================================================

The tool's lines, the failing items shortened to their first figures (the
full text stands in build/signoff/lmb/report.json):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 76 s
   PASS  structure    7 of 7 items passed, 109 s
   PASS  design       14 of 14 items passed, 111 s
   PASS  placement    4 of 4 items passed, 202 s
   PASS  bench        17 of 17 items passed, 217 s
   PASS  grid         7 of 7 items passed, 240 s
   PASS  coverage     3 of 3 items passed, 267 s
   PASS  crossings    6 of 6 items passed, 279 s
   PASS  equiv        6 of 6 items passed, 440 s
   OPEN  lvs          6 of 7 items passed, 803 s
           fail shorts: 1079 shorts: VDD to VSS to _000089_ to _000345_, ...
   OPEN  electrical   9 of 13 items passed, 1009 s
           fail slew/func/SS: 2 pins over; worst output10530/A 0.3442 ns (at most 0.32), _065829_/Y 0.3412 ns
           fail slew/func/FF: 4 pins over; worst load_slew10900/A 0.3217 ns (at most 0.32), ...
           (shift the same)
   PASS  parasitics   3 of 3 items passed, 1009 s
   PASS  corners      11 of 11 items passed, 1014 s
   OPEN  slack        32 of 36 items passed, 1014 s
           fail setup/func/SS: -0.029504 ns (at least 0), u_write_buffer.read_step[1]$_SDFFE_PP0P_/QN to
                u_write_buffer.u_sram_b.u_macro/wd_in[152]; 42 of 29617 endpoints miss, by 0.2749 ns in all
           fail hold/shift/SS: -0.00981 ns, scan_in[4] to u_write_fifo0.g_entry[2].entry_q[30]$_DFF_P_/SI; 3 endpoints
           fail hold/shift/TT: -0.002689 ns, the same path; 3 endpoints
           fail hold/shift/FF: -0.009707 ns, u_write_fifo1.g_entry[4].entry_q[36]$_DFF_P_/QN to
                u_cmd_path.g_port[1].beat_q[36]$_DFF_P_/D; 128 of 29617 endpoints miss, by 0.3179 ns in all
   PASS  power        6 of 6 items passed, 1075 s
   PASS  macros       15 of 15 items passed, 1178 s
   PASS  gatesim      22 of 22 items passed, 1252 s
   PASS  ir           2 of 2 items passed, 1823 s
   OPEN  drc          3 of 17 items passed, 2347 s
           fail rule/M4.S.1: 208; M4.AUX.3 192; M4.S.2 131; V4.S.1-2-3 52; M6.AUX.3 22; M5.S.2 14;
                V3.W.1 8; M6.S.2 6; V3.S.2 4; M6.S.1 2; V3.S.1 2; M3.S.6 1
   PASS  mutants      2 of 2 items passed, 2485 s
   PASS  exceptions   3 of 3 items passed, 2631 s
   PASS  constrained  19 of 19 items passed, 2633 s
   FAIL  clocks       14 of 17 items passed, 2633 s
           fail pending/port_skew/func/SS/core_clk: nothing fails under the pending row
                lmb:clocks:port_skew/func/SS/core_clk: remove the row
           fail slew/func/TT: 118.34 ps (at most 60), u_read_align.g_capture[0].write_row_next_q[6]$_SDFFE_PP0P_/CLK;
                37 of 13943 pins over (shift the same)
   PASS  sdc          23 of 23 items passed, 2635 s
   OPEN  routing      4 of 43 items passed, 2914 s
           39 items fail: M2 end-of-line keep-out 4131, cut spacing V3 340 and V4 308, ...
   FAIL  rtl          7 of 8 items passed, 2966 s
           fail pending/registers: nothing fails under the pending row lmb:rtl:registers: remove the row
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL lmb (not signed off): 21 passed; failed: rtl, clocks; open: routing, drc, lvs, slack, electrical; ...

The two failures are the clone's pending rows: route-5's rows for the
registers of line_slot_q and the port-register skew, which the packed array
and the chain-end rule closed, stood in it and nothing failed under them.
Route-7's rows (commit 9f06262) no longer have them, and every other miss
of this run falls under one of them with route-7's figure. Run with those
rows on this run's build, `signoff run signoff/lmb.toml --only rtl,clocks -j
4` gave:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1119 s
   OPEN  clocks       14 of 16 items passed, 2066 s
           fail slew/func/TT: 118.34 ps (at most 60), u_read_align.g_capture[0].write_row_next_q[6]$_SDFFE_PP0P_/CLK;
                37 of 13943 pins over [open: 37 of 13,943 clock pins over 60 ps at TT, ...]
           fail slew/shift/TT: the same

4 Own checks
===============================================================================

tests/signoff.sh ran the own checks beside their bad inputs after the
sign-off:

.. code-block:: text

   PASS  check-scan (183 s)
   PASS  check-scan-fails (164 s)
   PASS  check-scan-trace (33 s)
   PASS  check-stitch-fails (58 s)
   OPEN  check-clocks (140 s), listed in signoff/pending
   PASS  check-clocks-fails (294 s)
   PASS  check-hold-area (23 s)
   PASS  check-hold-area-fails (40 s)
   PASS  check-vt (25 s)
   PASS  check-vt-fails (42 s)
   PASS  check-outline (3 s)
   PASS  check-outline-fails (5 s)
   PASS  offset-table (284 s)
   PASS  offset-table-fails (146 s)
   PASS  xcheck (9 s)
   PASS  xcheck-fails (8 s)
   own checks: 15 passed, 1 listed in signoff/pending, 1 failed

The one failure is the sign-off verdict (SIGNOFF FAIL, section 3), which
tests/signoff.sh counts, so `make signoff` ended with an error.

===========================================  ============================================
Check                                        Figures
===========================================  ============================================
check-clocks, insertion delay                450.2 ps core_clk, 439.1 ps dfi_clk (at most
                                             350), 405.3 ps cfg_clk; nominal 380.4, 384.0
                                             and 358.7 ps
check-clocks, port registers                 skew 13.3 (link_rx), 19.2 (link_tx), 23.5
                                             (dfi0), 42.6 (dfi1), 8.0 (axi), 22.6 and 32.0
                                             ps (scan_out's chain ends on core_clk and
                                             dfi_clk); at most 26.0 ps from the mean
check-clocks, offsets                        macro A 31.9 ps from its -50 ps target
                                             (fails, at most 30); macro B 23.3 from 0;
                                             acknowledge registers 15.3 from -80
check-clocks, other sinks                    at most 69.8 ps (core_clk), 55.1 (dfi_clk),
                                             46.6 (cfg_clk) from nominal (at most 150)
check-hold-area                              7,855 hold buffers, 801.2 um2, 6.2% of
                                             12,867.7 um2 cell area (under 10)
check-vt                                     SLVT 17.4% of cells (at most 28), 16.2% of
                                             area
check-outline                                aspect 4.00, starting utilization 51.8%
xcheck                                       1,789 samples
===========================================  ============================================

Route-5 had 3,166 hold buffers (2.7%); route-7's flow raised the func
hold margin from 5 to 15 ps.

5 Views and picture
===============================================================================

`make views` wrote the nine hand-off views in build/lmb/views (GDS, LEF,
Liberty at SS and at FF, each in a session of its own, netlist with and
without supplies, SPEF, SDC for func and shift); `make check-views` ran its
27 checks with no failure, and `make check-views-fails` saw both bad
folders refused (a missing lmb_shift.sdc, a renamed LEF pin). `make
picture-final` drew doc/images/lmb_route.png from the final DEF.
