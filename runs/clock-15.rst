===============================================================================
Clock trials 15: clock trees toward the insertion delay limit
===============================================================================

1 Cause
===============================================================================

Run route-13 missed the insertion delay limit of 350 ps at SS by 90 ps on
both functional clocks (440.3 ps on core_clk, 443.8 ps on dfi_clk). The
stage-by-stage breakdown of its extracted database (`make clock-breakdown`,
runs/clock-latency-13.rst) put the delay in four places:

- The trunk's root nets were routed about three times their reach, mostly
  on M4 and M5 around the crowded middle row, and reached the level-1
  buffers with 125 to 150 ps of slew (40 to 55 ps of wire and a slow
  level-1 stage).
- One balance target served all three clocks. core_clk's gated local
  trees set it, so every dfi_clk register sat behind 2 to 4 delay cells
  (66 ps of dfi_clk's mean of 393.2 ps).
- Each tap net reached the clock gates of its stretch all over the strip's
  height (31 ps of wire per gated register on average).
- The latest core_clk sink was a lockup latch, whose falling edge arrives
  46.7 ps after its neighbours' rising edge at SS.

The same trunk detour explains the shift-mode hold miss of route-13
(dfi1_rddata[151] into u_read_align.g_capture[1].in_data_q[151], -1.4 ps at
FF). The following lines come from a session at FF with the shift SDC, read
as the flow reads it, first on the hold stage's database at placement
parasitics and then on the final database with its SPEF. The capture
register hangs on the east trunk branch, the port budget's reference
register on the west one.

.. code-block:: text

                                   hold stage   final
   trunk_dfi_clk_1_0/Y (west)        36.6        53.1
   trunk_dfi_clk_1_1/Y (east)        41.0        76.9
   capture clock at CLK             371.8       417.0
   slack                             +8.2        -8.8

The east level-1 stage grew by 35.9 ps from the placement estimate to the
routed database, 19.4 ps more than the west one. The hold stage's margin of
10 ps could not cover that.

2 Trials
===============================================================================

Each trial ran the tree stage from a placed and stitched database of the
route-13 netlist, and was judged by `make check-clocks` on the tree stage's
database with placement parasitics (`CHECK_PARASITICS=placement`). Trials
3 to 7 were placed again, since the clock layer setting is a placement
setting as well. Figures are in ps at SS, late arrival with the 5% derate.

==========  ================================================================
Trial       Change
==========  ================================================================
route-13    the tree of route-13 (its own tree-stage database)
clock-15-1  clock gates moved onto the trunk row before the tree builder
clock-15-2  clusters of 40 sinks within 60 um (20 within 40 before)
clock-15-3  each trunk clock balanced on its own, cfg_clk with core_clk;
            BUFx16f for the local trees and the tap buffers; lockup
            latches hung two levels up; non-leaf clock nets on M6 and M7
clock-15-4  clock-15-3, and the gates moved onto the trunk row after the
            tree builder
clock-15-5  clock-15-4 with clusters of 40 within 50 um, BUFx16f or BUFx24
clock-15-6  clock-15-4 with non-leaf clock nets on M5 to M7
clock-15-7  clock-15-6, and a macro clock buffer moved up a level when the
            pin ends more than a third of a stage late
==========  ================================================================

The following table gives the figures at the tree stage.

==========  =========  =========  =========  =========  ==========  ========
Trial       core mean  core late  dfi mean   dfi late   setup WNS   hold
                                                                    buffers
==========  =========  =========  =========  =========  ==========  ========
route-13    364.5      406.7      368.1      384.9      -79.7       6,603
clock-15-3  356.9      385.0      294.2      330.9      -70.4       6,576
clock-15-4  343.8      384.4      292.9      330.9      -196.1      6,306
clock-15-5  348.2      380.9      296.6      330.9      -61.8       6,483
clock-15-7  344.1      392.6      293.5      328.7      -62.5       see text
==========  =========  =========  =========  =========  ==========  ========

Clock-15-1 gave route-13's figures exactly: the tree builder moves each
gate to the middle of its registers from wherever it starts. Clock-15-2
raised the balance target from 365.6 to 368.3 ps and was not measured
further.

The worst setup path of clock-15-4 is scan_in[13] into chain 13's first
flop (-195.1 ps), the stitch's problem that route-14 removes, not the
tree's. In clock-15-3 to clock-15-5 the latest core_clk sink is a replay
RAM's clock pin (its own buffer, 34 ps behind the target that its leaf
gave). Moving such buffers up a level (clock-15-7) left a queue RF's rclk
at 392.6 ps instead, so that change was dropped. clock-15-7's hold repair
reported 25 buffers at +3.2% of area, which was not looked into.

Global route was run on clock-15-3, clock-15-4 and clock-15-6 to see
whether upper layers straighten the trunk. With M6 as the lowest layer of
the non-leaf clock nets, global route of clock-15-3 and clock-15-4 had not
cleared its overflow after 73 and 97 extra iterations (three non-default
rules dropped), and both were stopped. With M5 (clock-15-6) it ended with
overflow on M6:

.. code-block:: text

   M5              856276        220298           25.73%             1 /  0 /  1
   M6              737704        260747           35.35%             2 /  0 / 29
   Total          4459927       1544385           34.63%             4 /  0 / 31
   [ERROR GRT-0116] Global routing finished with congestion.

The clock range binds every clock net without a register load, the local
trees' upper levels and the gates' outputs too, and their horizontal runs
then all fall on M6 around the trunk row. The non-leaf clock nets stay on
M4 to M7.

The trunk's root nets were also routed globally on the hold stage's
database of the scan band trial (route-13's tree) with and without their
non-default rule, in a session that ran only the global route. The root
nets came out at 257.1 um (core_clk) and 267.3 um (dfi_clk) against about
190 um of reach, and the level-1 nets at their reach (93 to 97 um). The
route-13 routed database has them at 327.6 and 287.5 um, so most of the
detour comes in detailed routing. Without the rule the taps were no earlier
(tap outputs at SS with global-route parasitics):

.. code-block:: text

                        rule kept   rule removed
   trunk_core_clk_3_0     220.3        229.6
   trunk_core_clk_3_7     215.9        248.4
   trunk_dfi_clk_3_0      229.3        247.2
   trunk_dfi_clk_3_7      224.1        221.1

3 Result
===============================================================================

Route-14 takes clock-15-4's tree on M4 to M7: each trunk clock balanced on
its own, gates on the trunk row, BUFx16f local and tap buffers, lockup
latches two levels up. At the tree stage that moved dfi_clk's mean from
368.1 to 292.9 ps and its latest sink from 384.9 to 330.9 ps, and core_clk's
mean from 364.5 to 343.8 ps and its latest sink from 406.7 to 384.4 ps.
core_clk stays over the limit at the tree stage. Its latest local trees are
link RX's staging registers (256 registers each over 77 x 37 um behind one
gate, three levels of the tree builder), and the trunk's detour is not
fixed. The shift hold margin went from 10 to 15 ps, for the 11.4 ps of
drift measured above.

Not tried: a trunk away from the middle row, a trunk pre-routed on the
upper layers, clock gates cloned per tap stretch, and fewer levels under
the big gated trees.
