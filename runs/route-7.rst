===============================================================================
Run route-7: barred pin-access masters, chain ends off early registers, margins
===============================================================================

1 Run
===============================================================================

Run route-7 took route-6's synthesis, floorplan, scan swap, power grid and
placement (runs/route-6.rst, commit 4754c51; copied into its own build
folder with their key files) and ran the stitch and every later stage by
`make gds` on 8 threads (detailed routing on 12), then `make signoff
SIGNOFF_ARGS=--record`. The flow is that of commit 96598b5. Against
route-5 it changed, besides route-6's changes:

=====================================  ==================  ==================  =========================================
Setting                                route-5             route-7             Reason
=====================================  ==================  ==================  =========================================
Chain ends (SCAN_NO_END)               synchronizer and    also the link TX    a chain's last flop is a scan_out port
                                       reset-sync stages   acknowledge         register in func mode; route-5's chain
                                                           registers           15 ended on acked_seq_q[0], clocked
                                                                               -80 ps (signoff port skew 53.1 ps
                                                                               against 50)
Offset of write buffer macro B         -50 ps              0 (nearest leaf)    route-5's worst setup paths end at its
                                                                               data pins, whose nets run around both
                                                                               macros (last wire 110 to 140 ps); its
                                                                               data arrive late, so its hold needs no
                                                                               early clock
Hold margin, func (tree and global     5 ps                15 ps               route-5 lost 12 ps from global route to
route)                                                                         sign-off (-7.0 ps at FF)
Offset entries                         escaped names       names matched with  route-6's entry for acked_seq_q[0] never
                                       only                or without escapes  matched
=====================================  ==================  ==================  =========================================

A first try with a 25 ps shift-mode hold margin was stopped at global
route. Shift-mode repair does not see func setup; at 25 ps it added 4,525
buffers (route-5: 332), some on func paths into the port 0 queue RFs' read
enables (an HB4xp67 of 122 ps on the worst path, -144.5 ps at placement
parasitics), and global route began at -233.6 ps. The margin went back to
route-5's 5 ps (commit 96598b5), and the tree stage ran again.

2 Stitch and clock trees
===============================================================================

16 chains of 871 or 872 flops, 2 lockup latches (chain 12); no chain ends on
an acknowledge register (build/lmb/reports/scan_chains.rpt). The reorder
after the tree left 1,433 steps between clock leaves (9,633 before).

.. code-block:: text

   Register clock pins detached for early offsets: 8
   Scan reorder: 12427 scan inputs rewired, steps between clock leaves 9633 before, 1433 after
   [INFO RSZ-0032] Inserted 4959 hold buffers.
   worst slack max -79.7
   worst slack min 13.0
   tns max -491.4

Taps (build/lmb/reports/macro_clock_taps.rpt, placement parasitics at SS,
ps):

=========================================  =====  ======  ======  ======
Pin                                        Level  Target  Leaf    Tap
=========================================  =====  ======  ======  ======
u_write_buffer.u_sram_a.u_macro/clk        2      318.5   368.5   308.5
u_write_buffer.u_sram_b.u_macro/clk        0      370.6   370.6   370.6
u_link_tx.acked_seq_q[0..3]/CLK            2      282.3   362.3   285.9
u_link_tx.acked_seq_q[4..7]/CLK            2      296.8   376.8   285.9
=========================================  =====  ======  ======  ======

The tree stage's setup (-79.7 ps, route-5 -36.8) is that of the new
netlist: route-6's tree stage, with route-5's 5 ps hold margin, also read
-79.7 ps. Shift-mode repair added 299 hold buffers (worst shift hold before
it -169.0 ps, after it 4.4 ps at placement parasitics).

3 Global route
===============================================================================

No overflow (M2 54.2% used, M3 48.2%, M4 43.0%); 1,045,915 um of wire.

.. code-block:: text

   Before repair at global route: worst slack max -133.1, min -9.7
   repair_design (25% slew, 20% cap margin): 602 slew violations, 947 buffers in 549 nets, 130 resized
   repair_timing -setup: WNS -134.970 -> -41.483, 1 violating endpoint left
     (u_read_align.g_capture[1].in_data_q[60] SI, from scan_in[13])
   repair_design again: 29 slew violations, 38 buffers in 27 nets
   repair_timing -hold: 696 endpoints, 431 hold buffers, WNS 15.0
   After repair at global route: worst slack max -33.3, min 14.8, tns max -176.1
   grt_electrical.rpt: no violator

Route-5 stood at -56.3 ps, -14.2 ps hold and -988.2 ps TNS after the same
repair.

4 Detailed route
===============================================================================

One pass (DROUTE_END_ITER 0) on 12 threads: 43 minutes, peak 32.0 GB,
23,884 markers (route-5: 28,148, 48.6 minutes, 30.1 GB). No antenna
violation was found after it, so no repair round ran.

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing       0      0      0      0      0      1      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0    349      0    308      0     73      0     12      0
   EOL                  0    669      0    254      0    242      0     33      0     10      0      1
   Metal Spacing      212    485      0   1590      0    811      0    133      0     72      0     13
   Recheck              9   4824      0   2999      0    826      0    239      0     66      0     14
   Rect Only            0      0      0      0      0      0      0      4      0      0      0      0
   Short                0   1427     50    541     35    726     32    213      9    185      4      3
   eolKeepOut           0   4221      0    794      0   1164      0    183      0     42      0      6
   [INFO DRT-0199]   Number of violations = 23884.
   Design area 20619 um^2 60% utilization.

Against route-5, M2 end-of-line keep-outs fell from 8,115 to 4,221 and M2
end-of-line markers from 1,243 to 669; M2 shorts from 1,762 to 1,427. M2
rechecks (4,824) and the upper layers barely moved, and M1 spacing rose
from 65 to 212. flow/trials/marker_masters.py on this run's routed database
puts 11,626 markers on M2 (route-5: 16,272). The scan flop now leads:

==================  ========  =========  =========
Master              Markers   Instances  Per cell
==================  ========  =========  =========
SDFHx1              4,133     13,876     0.30
AO21x1              1,971     8,640      0.23
AND3x1              428       1,588      0.27
OR3x1               357       1,664      0.22
AO22x1              294       1,907      0.15
(no cell)           1,842
==================  ========  =========  =========

The barred masters took about a sixth of the pass's markers away; the pass
itself is as long as before, so a clean route still needs the router's
later passes.

5 Final stage and sign-off
===============================================================================

The ECO stage was held off. The final stage's own report on the extracted
database read setup -42.2 ps (scan_in[13] into
u_read_align.g_capture[1].in_data_q[60] SI, a func-mode path through the
port's input delay), -29.5 ps on core_clk's register and macro paths, hold
+7.9 ps, setup TNS -289.7 ps and 4 slew violators.

`make signoff SIGNOFF_ARGS=--record` ran `signoff run signoff/lmb.toml -j 8
--record` in full on this run's GDS. Its last line was:

.. code-block:: text

   SIGNOFF OPEN lmb (not signed off): 22 passed; open: routing, drc, lvs, slack, clocks, electrical

The build folder and the sign-off log were lost with the machine before
this record was finished, so the tool's lines are not quoted here; the
figures below were read from the log while it stood, and the run wrote
runs/signoff.csv and the rows of signoff/pending. Run route-8
(runs/route-8.rst) repeats this flow from a clean checkout and quotes its
lines.

=============  ==========================================================================
Check          Figures
=============  ==========================================================================
rtl            7 of 7 items pass; 13,923 of 14,023 registers proved equal to the RTL
               (route-5: 10 registers of line_slot_q differed)
clocks         port skew passes on every clock (core_clk 23.9 ps from the mean at SS,
               route-5 53.1); 37 clock pins over 60 ps at TT, worst 118.3 ps at
               u_read_align.g_capture[0].write_row_next_q[6]/CLK
slack          setup func SS -29.5 ps, 42 endpoints, u_write_buffer read_step[1] into
               u_sram_b wd_in[152]; func hold met (SS 9.7, TT 11.7, FF 7.9 ps); shift
               hold -9.8 ps SS, -2.7 TT, -9.7 FF (128 endpoints)
electrical     slew: 2 pins over 320 ps at SS (worst 344.2 ps at output10530/A), 4 at
               FF (at most 321.7 ps)
lvs            1,079 shorts (route-5 1,177)
drc            14 of 17 items fail: M4.S.1 208, M4.AUX.3 192, M4.S.2 131, V4 52 and more
routing        39 of 43 items fail; 13,711 router violations counted by the tool
ir, power      VDD 1.83%, VSS 0.86%; 107.5 mW
size           71,667 synthesized cells; 83,256 placed cells, cell area 12,867.7 um2
others         coverage 99.0% lines, 96.7% branches; mutants 27/30 and 19/20; gatesim
               22/22; equiv 6/6; 3,531 crossings, all listed; wire 868,496 um
=============  ==========================================================================

rtl and the port-register skew, route-5's failures, pass. The setup miss
fell from -54.6 ps (179 endpoints) to -29.5 ps (42) and stays on macro B's
data pins; func hold is met at every corner. Shift-mode hold stays open at
every corner and the FF figure moved to the write FIFO 1 entries into the
port 1 beat registers. signoff/pending was rewritten for these figures.

6 Own checks
===============================================================================

tests/signoff.sh ran the own checks after the sign-off. Seen before the
machine was lost:

.. code-block:: text

   PASS  check-scan (16 of 16 chains shift at 10 ns on the final netlist)
   PASS  check-scan-fails
   PASS  check-scan-trace
   PASS  check-stitch-fails
   OPEN  check-clocks, listed in signoff/pending

check-clocks: insertion delay 450.2 ps on core_clk and 439.1 ps on dfi_clk
at the latest sink (route-5: 417.4 and 393.2) against 350; write buffer
macro A 31.9 ps from its -50 ps target against 30; macro B 23.3 ps from its
target (0); the acknowledge registers 15.3 ps from theirs. Every
interface's port-register skew passes, scan_out's chain ends included (11.4
ps from the mean on core_clk).

check-hold-area, check-vt, check-outline, offset-table and xcheck with their
bad inputs had not reported when the machine was lost; run route-8 gives
their figures. The hand-off views were not rebuilt for this run, and its
picture was lost with the build folder.
