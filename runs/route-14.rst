===============================================================================
Run route-14: the last RTL changes, new clock trees and scan bands, to sign-off
===============================================================================

1 Run
===============================================================================

Route-14 is commit `5ddc878` run in one go from a clean clone placed beside
the project's own checkout, with an empty build folder:

.. code-block:: text

   make signoff NUM=8 SIGNOFF_ARGS=--record
   make views NUM=8

`make signoff` started at 01:01 and reached the GDS at 03:13 (2 h 11 min);
the full sign-off then took 21 minutes and the own checks followed. Against
route-13 the run brings:

- the RTL changes of design review D1 (read release on whole bursts), D2
  (the write FIFO margin, no RTL change) and T1 (the reset count that
  RESTART echoes), and the bench cases for them and for mutants 9 and 104;
- the die fixed at 371.52 x 94.50 um (the lock's die_area_um2 goal);
- the clock trees of runs/clock-15.rst: each trunk clock balanced on its own,
  gates on the trunk row, BUFx16f local and tap buffers, lockup latches two
  levels up;
- scan chains as U-shaped bands headed by core_clk flops
  (runs/scan-bands.rst);
- a shift hold margin of 15 ps at the hold stage (10 before).

2 Flow
===============================================================================

The synthesized netlist has 72,986 cells and 14,287 flops (72,774 and
14,261 before), and the chains 872 or 873 flops with 6 lockup latches. The
following table gives the stages against route-13.

============================================  ===================  ===================
Figure                                        route-13             route-14
============================================  ===================  ===================
Tree stage setup and hold WNS                 -79.7 / +13.1 ps     +2.0 / +8.0 ps
Tree stage hold buffers                       6,603                6,973
Clock delay cells (core_clk, dfi_clk)         178 (one target)     125, 3
Hold stage: shift hold before, buffers        -167.1 ps, 527       -184.1 ps, 929
Global route before repair, setup / hold      -343.7 / -36.0 ps    -196.7 / -31.5 ps
Global route after repair, setup (TNS)        -32.6 ps (-64.5)     -113.3 ps (-261.2)
Global route overflow, hold buffers           0, 558               0, 194
Detailed route markers by pass                22,717 ... 0 (6)     24,182 3,260 2,363
                                                                   125 56 2 2 0 (7)
Detailed route time, peak memory              60 min, 36.5 GB      67 min, 36.0 GB
ECO (threshold swaps) setup                   -30.9 to -7.3 ps     -110.6 to -38.9 ps
ECO slew misses after                         0                    3
Final stage setup, func hold                  -7.3 / +3.5 ps       -38.9 / +6.4 ps
============================================  ===================  ===================

After repair at global route the worst path was the write data into write
buffer macro B (wd_in[237], -113.3 ps): the last stage is a hold buffer
(BUFx2 RVT) driving 42.7 fF of wire to the macro's pin with 262.7 ps of
slew and 161 ps of wire delay, and macro B's clock arrived 25 ps before
its launch register's. The ECO stage's swaps took that path to +6.5 ps.

3 Sign-off
===============================================================================

`signoff run signoff/lmb.toml --record` in full, both modes at every corner,
on route-14's GDS:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        18 of 18 items passed, 116 s
   PASS  crossings    6 of 6 items passed, 157 s
   PASS  equiv        6 of 6 items passed, 330 s
   FAIL  electrical   7 of 13 items passed, 462 s
           fail slew/func/SS: 2 pins over; worst u_read_align.tag_mem[20][3]$_DFFE_PP_/SI 0.4882 ns (at most 0.32), _100420_/A 0.3268 ns (at most 0.32)
   OPEN  slack        34 of 36 items passed, 466 s
           fail setup/func/SS: -0.038931 ns (at least 0), u_link_tx.next_seq_q[3]$_SDFFE_PP0P_/QN to u_read_align.g_port_rf[0].g_rf[0].u_rf.u_macro/ren_in; 3 of 29673 endpoints miss, by 0.1132 ns in all
           fail hold/shift/FF: -5.5e-05 ns (at least 0), u_cmd_path.write_gray_q[0]$_SDFFCE_PP0P_/QN to u_cmd_path.u_write_sync.stage1[0]$_DFF_P_/D; 1 of 29673 endpoints miss, by 5.5e-05 ns in all
   FAIL  drc          3 of 4 items passed, 1053 s
           fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (78.76, 44.48) in lmb; stock blocks have none
   PASS  mutants      2 of 2 items passed, 1096 s
   PASS  clocks       16 of 16 items passed, 1123 s
   FAIL  routing      5 of 6 items passed, 1251 s
           fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: clknet_leaf_3_u_write_buffer.g_queue[2].entry_clk and row_data[214] at 78.759 44.480 um
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF FAIL lmb (not signed off): 24 passed; failed: routing, drc, electrical; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock group compared this time, since the clone lay beside the project's
folder. The goals group holds the die at 35,109 um2.

4 Misses and their causes
===============================================================================

The following were read from the reports; none was fixed in this run.

- Func setup, -38.9 ps at SS on 3 endpoints: u_link_tx.next_seq_q[3] into
  the read enables of port 0's three queue RFs, across the strip. The
  launch register's clock arrives at 396.5 ps and the RFs' rclk at 315.5 ps,
  81 ps before it: the RFs' clock buffers hang on the root net of tap 0's
  register tree (target 334.9 ps at the tree stage). In route-13 the
  acknowledge registers launched this path with their -80 ps offset;
  next_seq_q has none.
- Shift hold, -0.055 ps at FF on one synchronizer's first stage
  (write_gray_q[0] into u_write_sync.stage1[0]). Route-13's port path miss
  (dfi1_rddata[151], -1.4 ps) is gone under the 15 ps margin.
- Slew, 488.2 ps at SS on u_read_align.tag_mem[20][3]/SI: a long scan step
  of the bands (the trial found 43 steps over 50 um where bands cross the
  macro regions). The reorder now keeps the buffers that repair put on a
  stitched step, and the ECO stage, which swaps thresholds only, cannot
  buffer the step again. A second pin, _100420_/A, is at 326.8 ps.
- One M3 corner-to-corner spacing between a local clock leaf of the write
  buffer (clknet_leaf_3 of g_queue[2].entry_clk) and row_data[214] at
  (78.76, 44.48) um, which the router did not report after its last pass
  and the sign-off deck and routing check both find.

5 Own checks
===============================================================================

tests/signoff.sh ran after the sign-off and ended `own checks: 15 passed, 1
listed in signoff/pending, 1 failed` (the failed step is the sign-off
itself). check-clocks is the listed one:

.. code-block:: text

   INFO nominal/core_clk                                          360.8          -
   INFO nominal/dfi_clk                                           326.1          -
   FAIL insertion_delay/core_clk                                  406.6        350
   FAIL insertion_delay/dfi_clk                                   353.5        350
   PASS port_skew/dfi0/dfi_clk                                     29.9         80
   PASS port_mean_distance/link_tx/core_clk                        36.3         50
   FAIL offset/u_write_buffer.u_sram_b.u_macro/from_target         36.2         30
   FAIL offset/u_link_tx.acked_seq_q*/from_target                  37.2         30

The latest sinks are macro clock pins: replay RAM 1's clk (core_clk) and
port 0 queue RF 0's wclk (dfi_clk). Hold buffers are 6.43% of cell area
(8,350), SLVT 14.8% of cells, and all 16 chains shift at 10 ns on the final
netlist.

The stage breakdown (`make clock-breakdown` on route-14's final database)
gives the latest sinks as follows, in ps at SS with the derate:

.. code-block:: text

   core_clk, u_link_tx.g_replay_ram[1].u_ram.u_macro/clk, 406.6 ps
     trunk1 39.3 + 34.6 wire, balance 45.4 (2 cells), macro_buffer 38.1 + 19.5 wire
   dfi_clk, u_read_align.g_port_rf[0].g_rf[0].u_rf.u_macro/wclk, 353.5 ps
     trunk1 41.6 + 45.5 wire, balance 45.5 (2 cells), macro_buffer 33.3 + 10.2 wire
   core_clk mean over 10,797 registers, 360.8 ps
     trunk1 38.0 + 29.9 wire, gate 17.4 + 19.6 wire, balance 32.3

The level-1 trunk wire is still 30 to 46 ps, where a straight net would cost
about 8 ps, and each macro's own clock buffer costs 44 to 58 ps against
about 30 ps for a leaf stage. Those two and the balance cells above the
macro taps are where the remaining 4 to 57 ps over the limit lie.

6 Views
===============================================================================

`make views NUM=8` then wrote all nine hand-off views, and `make
check-views` ran 27 checks with 0 failures. The layout picture
(doc/images/lmb_route.png) is this run's, drawn by `make picture-final`.

7 Not done
===============================================================================

No ECO with added cells ran on this database, so the setup, slew, hold and
spacing misses stand as the flow left them.
