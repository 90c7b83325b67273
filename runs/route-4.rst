===============================================================================
Run route-4: scan chains reordered by clock leaf
===============================================================================

1 Run
===============================================================================

Run route-4 rebuilt the block from route-3's placed database (the same
placement) with the flow of commit 4461540, by `make gds` on 8 threads
(detailed routing on 12). It changed two things against route-3, each from
a reading of route-3's databases:

- The clock-tree stage reorders the scan chains by clock leaf once the trees
  are built (commit b242d1a). A scratch count on route-3's tree database
  found 6,400 of its 7,538 tree-stage hold buffers in front of SI pins, each
  on a chain step between two leaf nets, and none on a step within one leaf.
- Global routing and the ECO stage run repair_design with the test pins
  free of case analysis (commit 4461540): route-3's worst slew, 536.6 ps, was
  on the first SI pin of chain 1.

The stitch stage ran again (its script had changed) and gave the same
chains as in route-3; make was stopped once by hand during global routing
and started again, and the stages that were running then finished on their
own and were taken up by the second make.

2 Clock trees, scan order and hold buffers
===============================================================================

.. code-block:: text

   Scan reorder: 12464 scan inputs rewired, steps between clock leaves 9630 before, 1371 after
   Scan stitch: chains of 871 to 872 flops traced and checked
   [INFO RSZ-0032] Inserted 2037 hold buffers.
   worst slack max -41.8
   worst slack min 1.9
   tns max -143.1

=====================================  ==============  ==============
Hold buffers                           route-3         route-4
=====================================  ==============  ==============
Clock-tree stage (func, FF)            7,538           2,037
Shift-mode stage                       333             337
Global-route stage                     395             190
All                                    8,266           2,564
=====================================  ==============  ==============

Setup after the tree stage was -41.8 ps (route-3: -42.2 ps).

3 Global and detailed route
===============================================================================

Global routing ended with no overflow. Before repair setup stood at -93.6
ps and hold at -20.4 ps; after repair at -75.0 ps (TNS -515.5 ps) and +4.6
ps. Detailed routing ran its first pass only, as in route-3:

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    357      0    336      0     68      0     20      0
   EOL                  0      0   1206      0    266      0    203      0     28      0     18      0      6
   Metal Spacing       68      0    601      0   1499      0   1055      0    335      0    175      0     21
   NS Metal             0      0      0      0      0      0      0      0      1      0      0      0      0
   Recheck              8      0   4602      0   2749      0    662      0    181      0     64      0     11
   Rect Only            0      0      0      0      0      0    308      0    430      0      9      0      0
   Short                0      1   1727     53    523     38    842     40    262     14    224     10     16
   eolKeepOut           0      0   8040      0    858      0   1101      0    140      0     71      0     19
   [INFO DRT-0199]   Number of violations = 29266.
   [INFO DRT-0267] cpu time = 08:43:48, elapsed time = 00:52:47, memory = 28143.20 (MB), peak = 30956.82 (MB)
   Design area 19623 um^2 58% utilization.

The 5,700 fewer hold buffers left the first pass's markers where they were
(29,266 against 29,081), so the markers do not come from the hold buffers.
The pass ran beside the tree and global-route stages of run route-5 and a
CI run, which slowed it (52.8 minutes against route-3's 43.8). Rect Only
markers on M4 and M5 (738) lie on the trunk nets, whose rule route-5
changes.

4 Final stage
===============================================================================

The ECO stage was held off as in route-3. The final stage's timing of the
extracted database:

.. code-block:: text

   worst slack max -87.2
   worst slack min -36.7
   tns max -1085.6

=================  =====================================================================
Miss               Paths
=================  =====================================================================
Setup, -87.2 ps    u_link_rx.peer_ack_seq[2] to the port 0 queue RFs' read enables
                   (-87.2 to -79.8 ps); write buffer read steps into macro A (-62.8 ps)
Hold, -36.7 ps     u_cmd_path.decode_cmd_q to u_cmd_path.fifo_entry D pins (-35.2 to
                   -36.7 ps); then line_slot_q and beat_q steps at -5 to -7 ps
=================  =====================================================================

The hold misses are now on functional D pins, not on SI pins as in
route-3. The final stage's electrical report (build/lmb/reports) lists 255
slew misses at SS, the worst 485.6 ps on an output port buffer's input;
chain 1's first SI pin stands at 418.8 ps, so freeing the test pins from
case analysis at global route did not mend that net (see runs/route-5.rst,
section 4). The sign-off was not run on this run's GDS: run route-5, started
from this run's tree stage inputs with the offset and trunk-rule changes,
took the sign-off slot.

5 Scan chains on the final database
===============================================================================

`make check-scan` shifted every chain of this run's final netlist at 10 ns
with the chain list that the tree stage wrote after reordering, and
`make check-scan-trace` traced every chain through the final database:

.. code-block:: text

   bench: 16 chains, 2808 shift cycles, longest chain 872 flops
   scan shift: 16 passed, 0 failed
   Scan stitch: chains of 871 to 872 flops traced and checked
