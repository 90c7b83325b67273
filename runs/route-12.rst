===============================================================================
Run route-12: the flow from the hold stage, routed clean, signed off in full
===============================================================================

1 Run
===============================================================================

Route-12 takes route-11's build folder (runs/route-11.rst) with the stages
up to the tree stage as route-11 ran them from an empty folder (their keys
unchanged: the flow's changes since lie in the hold stage and after) and
runs the rest on the flow of commit `45582e3`:

- hold stage (flow/shift_hold.tcl): the shift SDC read through
  flow/shift_sdc.tcl, with scan_en's case analysis skipped, so that the
  registers behind clock gates are timed and the port budgets take
  sign-off's reference pin; wires estimated before the SDC is read;
- detailed routing up to pass 8 (DROUTE_END_ITER), stopping when clean;
- the ECO stage with threshold swaps only (ECO_MODE vt): the func session
  (flow/eco.tcl with flow/vt_swap.tcl), then the shift-mode repair
  sessions (flow/eco_shift.tcl) twice at each corner.

`make gds NUM=8` ran the hold stage at 15:22 and was stopped by hand once
the routed database was written (16:41), so that the ECO stage ran under
the Makefile of the same commit; a second `make gds NUM=8` ran the ECO
stage, the final stage and the GDS (16:54). `make signoff NUM=8
SIGNOFF_ARGS=--record` then ran the whole sign-off and the own checks.

=========================  =============================================
Stage                      Figures (stage logs; flow views)
=========================  =============================================
Hold stage (shift mode)    worst shift hold -167.1 ps before repair,
                           +4.4 ps after; 208 endpoints, 321 buffers
Global route, after        setup -61.9 ps (TNS -97.6), hold +10.7 ps,
repair                     0 overflow; 801 hold buffers at this stage
Detailed route             passes 0 to 6: 23,773, 3,375, 1,956, 38, 2, 2
                           and 0 markers (13.8, 19.8, 11.6, 6.2, 1.5, 0.4
                           and 2.3 minutes; 55.6 minutes for the stage on
                           14 threads, peak 35.5 GB)
ECO, func session          before: setup -14.4 ps, func hold +1.8 ps, 38
                           slew misses (SS and FF), 33 shift endpoints
                           under 3 ps; after: setup +5.9 ps, func hold
                           +3.6 ps, 14 slew misses; 5 slew, 27 setup and
                           35 hold swaps; SLVT 14,396 of 83,487 cells
ECO, shift sessions        FF: 13 endpoints under 3 ps, no cell to swap,
                           7 under 0 ps; SS: 1 under 0 ps; the second
                           pass found the same
Final stage                setup +5.9 ps (TNS 0), hold +3.6 ps
=========================  =============================================

The shift endpoints left are paths from ports: scan_in[4] into
u_write_fifo0.g_entry[2].entry_q[30]/SI and DFI port 1 read data
(dfi1_rddata) into u_read_align.g_capture[1]'s input registers. Every cell
on those paths is already of the slowest flavour (scan_in_buffer_4, and
for the DFI bits a HB4xp67 hold cell and the port buffer, all R; the
endpoint's own cell is not swapped), and the ECO stage adds no cell.

2 Sign-off
===============================================================================

From build/lmb/signoff-checks/signoff.log (`signoff run signoff/lmb.toml -j
8 --record`), with the pending rows of route-9:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 365 s
           fail slew/func/FF: 14 pins over; worst _070220_/B 0.3282 ns (at most 0.32), _070237_/C 0.3282 ns (at most 0.32)
           fail slew/shift/FF: 14 pins over; worst _070220_/B 0.3282 ns (at most 0.32), _070237_/C 0.3282 ns (at most 0.32)
   FAIL  slack        34 of 38 items passed, 367 s
           fail pending/setup/func/SS: nothing fails under the pending row lmb:slack:setup/func/SS: remove the row
           fail pending/hold/func/FF: nothing fails under the pending row lmb:slack:hold/func/FF: remove the row
           fail hold/shift/SS: -0.002461 ns (at least 0), scan_in[4] to u_write_fifo0.g_entry[2].entry_q[30]$_DFF_P_/SI; 1 of 29617 endpoints miss
           fail hold/shift/FF: -0.004122 ns (at least 0), scan_in[4] to u_write_fifo0.g_entry[2].entry_q[30]$_DFF_P_/SI; 7 of 29617 endpoints miss, by 0.008633 ns in all
   FAIL  routing      6 of 7 items passed, 903 s
           fail pending/rules/Metal_Spacing/M3: nothing fails under the pending row lmb:routing:rules/Metal_Spacing/M3: remove the row
   PASS  drc          3 of 3 items passed, 1027 s
   OPEN  clocks       14 of 16 items passed, 1088 s
           fail slew/func/TT: 113.42 ps (at most 60), u_read_align.g_capture[0].write_row_next_q[3]$_SDFFE_PP0P_/CLK; 31 of 13943 pins over
   figures: bench_read_cycles_per_codeword=6 bench_write_cycles_per_codeword=6 bench_read_latency_cycles=11 bench_read_latency_slow_dfi_cycles=13 synth_cells=71667 die_area_um2=35109 core_area_um2=34107 cell_area_um2=12860 wire_length_um=8.6641e+05 power_mw=107.42 period_ns=1 setup_slack_ns=0.005884 hold_slack_ns=-0.004122 timed_endpoints=60616 exceptions=14 excepted_endpoints=1264 max_delays_ns=3
   SIGNOFF FAIL lmb (not signed off): 24 passed; failed: routing, slack; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other group passed: lock, size, structure, placement, grid, bench,
design, crossings, coverage, equiv, lvs, parasitics, corners, power,
gatesim, ir, macros, drc, exceptions, constrained, sdc, mutants, rtl and
goals. Setup in func mode passes at every corner (+5.9 ps at SS), func
hold passes (FF), the routing check finds no marker, open or short, and
slew passes at SS and TT. The run failed only on the three pending rows
that had nothing left under them, while shift hold, slew at FF and clock
slew at TT stayed under their rows.

signoff/pending was then rewritten for route-12: the rows for func setup,
func hold and the M3 spacing marker removed, the slew, shift hold, clock
slew and check-clocks rows given route-12's figures.

3 Own checks
===============================================================================

tests/signoff.sh ran the own checks beside their bad inputs after the
sign-off (build/lmb/signoff-checks):

.. code-block:: text

   PASS  check-scan (89 s)
   PASS  check-scan-fails (110 s)
   PASS  check-scan-trace (22 s)
   PASS  check-stitch-fails (33 s)
   OPEN  check-clocks (59 s), listed in signoff/pending
   PASS  check-clocks-fails (126 s)
   PASS  check-hold-area (9 s)
   PASS  check-hold-area-fails (21 s)
   PASS  check-vt (10 s)
   PASS  check-vt-fails (20 s)
   PASS  check-outline (3 s)
   PASS  check-outline-fails (4 s)
   PASS  offset-table (141 s)
   PASS  offset-table-fails (54 s)
   PASS  xcheck (3 s)
   PASS  xcheck-fails (3 s)
   own checks: 15 passed, 1 listed in signoff/pending, 1 failed

The one failure counted is the sign-off verdict above. Figures:

=================================  ============================================
Check                              Route-12
=================================  ============================================
check-clocks, insertion delay      440.1 ps core_clk, 426.3 ps dfi_clk (limit
                                   350), 404.9 ps cfg_clk
check-clocks, port-register skew   14.5 (link_rx), 20.9 (link_tx), 28.3
                                   (dfi0), 35.1 (dfi1), 6.7 (axi), 31.7 and
                                   39.1 ps (scan_out's chain ends on dfi_clk
                                   and core_clk), limit 80
check-clocks, offsets              macro B 34.9 ps from its 0 ps target,
                                   macro A 58.0 ps from its -50 ps target
                                   (limit 30); link TX acknowledge registers
                                   19.1 ps from their -80 ps target
check-hold-area                    8,271 hold buffers, 6.6% of cell area
check-vt                           SLVT 17.2% of cells (14,396)
check-outline                      4:1, 51.8% starting utilization
check-scan                         16 of 16 chains shift at 10 ns
=================================  ============================================

4 Sign-off with route-12's pending rows
===============================================================================

With the rewritten signoff/pending, `signoff run signoff/lmb.toml --only
slack,electrical,routing,clocks --out /var/cache/so_recheck12 -j 8` on
route-12's build (the pending file as then written; the shift hold row's
cause was reworded afterwards, its figures unchanged):

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 283 s
           fail slew/func/FF: 14 pins over; worst _070220_/B 0.3282 ns (at most 0.32), _070237_/C 0.3282 ns (at most 0.32) [open: ...]
           fail slew/shift/FF: 14 pins over; worst _070220_/B 0.3282 ns (at most 0.32), _070237_/C 0.3282 ns (at most 0.32) [open: ...]
   OPEN  slack        34 of 36 items passed, 284 s
           fail hold/shift/SS: -0.002461 ns (at least 0), scan_in[4] to u_write_fifo0.g_entry[2].entry_q[30]$_DFF_P_/SI; 1 of 29617 endpoints miss [open: ...]
           fail hold/shift/FF: -0.004122 ns (at least 0), scan_in[4] to u_write_fifo0.g_entry[2].entry_q[30]$_DFF_P_/SI; 7 of 29617 endpoints miss [open: ...]
   PASS  routing      6 of 6 items passed, 561 s
   OPEN  clocks       14 of 16 items passed, 909 s
   SIGNOFF PARTIAL lmb (not signed off): 1 passed; open: slack, clocks, electrical; not run: ...

Every miss stands under a pending row. The 14 slew pins are all loads of
net5911 (its driver place5911, a BUFx6f made SLVT by the ECO stage, has 76
loads). The shift paths left run from ports through cells that are all of
the slowest flavour already: scan_in_buffer_4 (BUFx4, R) into
u_write_fifo0.g_entry[2].entry_q[30]/SI, and for dfi1_rddata[102] and
[89] a HB4xp67 hold cell and the port buffer (both R).

5 Hand-off views
===============================================================================

`make views check-views check-views-fails NUM=8` on route-12's build wrote
build/lmb/views (lmb.gds, lmb.lef, lmb_ss.lib and lmb_ff.lib, each Liberty
in a session of its own, lmb.v, lmb_pg.v, lmb.spef, lmb_func.sdc,
lmb_shift.sdc). tests/checks/check_views.py printed 27 'ok' lines and
`check_views: 0 failures`; its two bad folders were refused ("FAIL
lmb_shift.sdc is missing", "FAIL LEF pin link_tx_valid_q is not a netlist
port").

6 Findings
===============================================================================

- Sign-off's shift hold at FF went from 164 endpoints (-14.3 ps) on
  route-11's GDS, whose hold stage undid the case analysis on scan_en only
  after reading the SDC and whose ECO stage had no shift sessions, to 7
  endpoints (-4.1 ps) on route-12's, with both changed; the two changes
  were not measured apart.
- The threshold-swap ECO closes func setup, func hold and slew at SS and
  TT without a reroute; what it cannot reach needs a cell: a port path
  whose cells are already R, or a net whose driver is already SLVT.
- Detailed routing ran clean in 56 minutes with up to eight passes; the
  router stopped after pass 6.
