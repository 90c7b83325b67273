===============================================================================
Run route-15: route-14's misses at their causes, to sign-off
===============================================================================

1 Run
===============================================================================

Route-15 is commit `fad8116` run in one go from a clean clone placed beside
the project's own checkout, with an empty build folder:

.. code-block:: text

   make signoff NUM=8 SIGNOFF_ARGS=--record

`make signoff` started at 05:18 and reached the GDS at 08:01; the full
sign-off then took 17 minutes and the own checks followed (3 h 11 min in
all, with trial 15-a and a CI run beside it until 06:50). Against
route-14 the flow brings the four changes of trials 15, section 2: an
early launch for next_seq_q, macro clock buffers settled on their timed
arrival, repeaters on long single-load steps at global route, and a 30 ps
shift hold margin for the synchronizer first stages. The RTL, the
constraints and the floorplan are route-14's.

2 Flow
===============================================================================

Synthesis, the floorplan, placement and the stitch gave databases of the
same size as route-14's, and the tree stage and global route repeated
trial 15-a's figures exactly. The following table gives the stages against
route-14.

============================================  ===================  ===================
Figure                                        route-14             route-15
============================================  ===================  ===================
Tree stage setup and hold WNS                 +2.0 / +8.0 ps       +4.0 / +8.0 ps
Tree stage hold buffers                       6,973                6,822
Macro clock buffers moved by the settle       -                    9 of 16
Hold stage hold buffers, synchronizer cells   929, -               959, 28 (50 stages)
Global route after repair, setup (TNS)        -113.3 ps (-261.2)   -65.7 ps (-228.1)
Slew, cap and fanout misses at global route   3                    0
Detailed route markers by pass                24,182 3,260 2,363   24,177 3,548 2,368
                                              125 56 2 2 0 (7)     123 25 5 4 4 2 (8)
Detailed route time, peak memory              67 min, 36.0 GB      78 min, 36.2 GB
ECO (threshold swaps) setup                   -110.6 to -38.9 ps   -64.1 to -33.5 ps
ECO slew misses before and after              13, 3                5, 0
Final stage setup, func hold                  -38.9 / +6.4 ps      -33.5 / +5.8 ps
============================================  ===================  ===================

Detailed routing ended its last pass with two Recheck markers on the root
net trunk_core_clk_3_1_out at (44.1, 46.8) um, beside a power stripe. The
routing check and the deck found nothing there.

3 Sign-off
===============================================================================

`signoff run signoff/lmb.toml --record` in full, both modes at every corner,
on route-15's GDS, with route-14's pending list:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        18 of 18 items passed, 117 s
   PASS  coverage     3 of 3 items passed, 166 s
   PASS  lvs          7 of 7 items passed, 281 s
   PASS  equiv        6 of 6 items passed, 389 s
   FAIL  electrical   13 of 14 items passed, 410 s
           fail pending/slew/*: nothing fails under the pending row lmb:electrical:slew/*: remove the row
   FAIL  slack        35 of 37 items passed, 411 s
           fail pending/hold/shift/*: nothing fails under the pending row lmb:slack:hold/shift/*: remove the row
           fail setup/func/SS: -0.033467 ns (at least 0), u_link_rx.peer_ack_seq[1]$_DFFE_PP_/QN to u_read_align.g_port_rf[0].g_rf[0].u_rf.u_macro/ren_in; 3 of 29673 endpoints miss, by 0.09785 ns in all
   PASS  gatesim      24 of 24 items passed, 664 s
   PASS  ir           2 of 2 items passed, 807 s
   FAIL  drc          3 of 4 items passed, 927 s
           fail pending/rule/M3.S.6: nothing fails under the pending row lmb:drc:rule/M3.S.6: remove the row
   FAIL  routing      6 of 7 items passed, 976 s
           fail pending/rules/Corner_Spacing/M3: nothing fails under the pending row lmb:routing:rules/Corner_Spacing/M3: remove the row
   PASS  mutants      2 of 2 items passed, 989 s
   FAIL  clocks       14 of 16 items passed, 1031 s
           fail slew/func/TT: 147.25 ps (at most 60), u_link_tx.next_seq_q[5]$_SDFFE_PP0P_/CLK; 18 of 13973 pins over
           fail slew/shift/TT: 147.25 ps (at most 60), u_link_tx.next_seq_q[5]$_SDFFE_PP0P_/CLK; 18 of 13973 pins over
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF FAIL lmb (not signed off): 23 passed; failed: routing, drc, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lines above are cut to the failing groups and a few others. The groups
size, structure, placement, grid, design, crossings, parasitics, corners,
power, macros, rtl, exceptions, constrained and sdc passed too. Four of the
five failed groups failed only on route-14's pending rows, under which
nothing failed any more: slew, shift hold, the M3 spacing in the deck and
the same spacing in the routing check are closed. signoff/pending was then
rewritten for route-15 (section 5). The run's main figures at SS, TT and FF
are:

==============================  ==========  ==========  ==========
Figure                          SS          TT          FF
==============================  ==========  ==========  ==========
Setup, func                     -33.5 ps    +191.1 ps   +274.2 ps
Hold, func                      +31.3 ps    +21.4 ps    +5.8 ps
Setup, shift                    +4.302 ns   +4.537 ns   +4.664 ns
Hold, shift                     +31.3 ps    +16.8 ps    +3.7 ps
==============================  ==========  ==========  ==========

Power is 108.2 mW on the workload (80.7 mW of it in the macros, typical-only
models), IR drop 1.83%, DRC 0 markers beyond a stock block's, and the router
reports no violation.

4 Misses and their causes
===============================================================================

- Func setup, -33.5 ps at SS on the same three endpoints as route-14, the
  read enables of port 0's queue RFs. The launch is now link RX's
  peer_ack_seq[1] at 397.2 ps, and the RFs' rclk arrives at 312.5 ps under
  three balance cells of tap 0's register tree. The early next_seq_q took
  route-14's start point off the path, and the next launch register took
  its place. The path also carries three of the new step repeaters: the
  step that repair had left at wire21225's input (140.2 um) was one of the
  RF read enable nets, not a scan step. Whether the repeaters cost this path
  setup was not measured.
- Clock slew, 147.2 ps at TT on next_seq_q[5]/CLK, 18 pins over 60 ps.
  The 16 registers with an early offset hang straight on the level-2 net of
  tap 5's register tree (clknet_0_trunk_core_clk_3_5_regs_out), with no
  buffer of their own. With the acknowledge registers alone on it (route-14)
  their pins stayed under 59.0 ps.
- Insertion delay, 398.9 ps at SS on core_clk (latest u_link_tx.beat_q[75]),
  the own check. The macros are no longer the latest sinks, and the link TX
  registers sit under core_clk's balance target. dfi_clk's latest sink is
  now a register at 347.3 ps, under the limit.
- The next sequence and acknowledge registers end 50.8 and 50.5 ps from
  their -80 ps targets (limit 30), since their shared tap net is slow.

5 Own checks
===============================================================================

tests/signoff.sh ran after the sign-off and ended `own checks: 15 passed, 1
listed in signoff/pending, 1 failed` (the failed step is the sign-off
itself). check-clocks, the listed one, gave:

.. code-block:: text

   INFO nominal/core_clk                                          365.5          -
   INFO nominal/dfi_clk                                           318.0          -
   FAIL insertion_delay/core_clk                                  398.9        350
   PASS insertion_delay/dfi_clk                                   347.3        350
   PASS port_skew/dfi0/dfi_clk                                     32.6         80
   PASS port_mean_distance/link_tx/core_clk                        33.3         50
   PASS offset/u_write_buffer.u_sram_b.u_macro/from_target        5.169         30
   FAIL offset/u_link_tx.next_seq_q*/from_target                   50.8         30
   FAIL offset/u_link_tx.acked_seq_q*/from_target                  50.5         30

Hold buffers are 6.46% of cell area (8,395), SLVT 14.9% of cells, and all
16 chains shift at 10 ns on the final netlist (check-scan). The settle took
dfi_clk under the insertion limit and write buffer macro B onto its target,
and brought core_clk's latest sink from 406.6 to 398.9 ps.

6 Not done
===============================================================================

No ECO with added cells or reroute ran on this database, so the setup and
clock slew misses stand as the flow left them. A buffer of their own for
the early registers, or a later rclk for port 0's RFs, needs a new tree
stage and a full route.
