===============================================================================
Clock-latency-13: insertion delay of run route-13 by tree stage
===============================================================================

1 Tree and measurement
===============================================================================

core_clk and dfi_clk each enter at the middle of an edge, pass the test
clock mux (an AO21x2 SLVT) and a BUFx24 root buffer on the core's middle
row, and then a binary trunk of three BUFx24 levels to 8 taps about 46 um
apart. Each tap drives the clock gates over its stretch of the core and
one more BUFx24 (the tap buffer, ``trunk_*_3_N_regs``) for the free
registers. The tree builder made the local trees under the tap buffers
and the gates, and the balance step put BUFx4 delay cells at the top of
each local tree whose mean came out early (the specification, section
8.1). In route-13 the latest sinks miss the 350 ps limit at SS: 440.3 ps
on core_clk and 443.8 ps on dfi_clk, with mean register arrivals of
387.0 and 393.2 ps.

`make clock-breakdown` (flow/clock_breakdown.tcl, a report without a
limit) times route-13's final database in a session set up as sign-off's
func SS session: the kit's SS Liberty, the extracted SPEF read before and
after the functional SDC, propagated clocks, on-chip variation analysis
and the SDC's 5% late derate. For every register and macro clock pin of
the two clocks it takes the latest arrival of the pin's active edge, as
`check-clocks` does, walks that path from the port and charges each cell
and the wire into it to a stage. A second timing pass with the late derate
at 1.0 gives the OCV part. A second session at FF times the same sinks.
The report is build/lmb/reports/clock_breakdown.rpt.

The run read copies of route-13's final.odb and final.spef in the build
folder:

.. code-block:: text

   make clock-breakdown CHECK_DB=build/route13/final.odb CHECK_SPEF=build/route13/final.spef

Both sessions ran on 2 threads, about 2.5 minutes at SS and 1 minute at
FF. The figures agree with sign-off's own timing set-up: a separate
session with sign-off's Liberty list (its copy of the sequential library
has no condition on the clock gate's clock arc) and its SS SPEF gave the
same means (387.0 and 393.2 ps) and the same latest sinks (440.3 and
443.8 ps). route-13's final.spef and sign-off's SS.spef differ only in
their date line. With a missing SPEF the script stops with `FAIL
input/CHECK_SPEF` and exit status 1.

2 Breakdown at SS
===============================================================================

The following table gives core_clk's breakdown in ps, late arrival with
the derate. The latest sink is the lockup latch scan_lockup_12_0, whose
active edge is the falling one. The mean is over all 10,767 registers; a
stage that only some registers pass is averaged over all of them, and the
per-register figure of those that pass it is given beside it. The port
stage is the SDC's driving cell and the wire to the mux (44 um on
core_clk, 51 um on dfi_clk).

===========================  ==================  ====================================
Stage                        Latest (cell+wire)  Mean of 10,767 registers
===========================  ==================  ====================================
Port and wire to the mux     15.3                16.4
Test clock mux               33.7                26.3
Root buffer                  30.0 + 0.5          27.9 + 0.5
Trunk level 1                50.1 + 41.1         39.0 + 34.8
Trunk level 2                31.4 + 5.0          28.4 + 6.6
Trunk level 3                26.6 + 2.6          30.0 + 4.0
Tap buffer                   24.6 + 1.3          7.1 (2,639 registers, 29.0 each)
Clock gate (tap to gate)     none                17.4 + 23.6 (8,128, 23.0 + 31.3 each)
Balance cells                78.0 (3 cells)      41.2 (8,719, 50.9 each)
Local level 1                26.7 + 0.5          25.2 + 0.5
Local level 2                28.0 + 1.7          27.3 + 3.8
Local level 3                33.9 + 8.0          24.9 (8,002 registers)
Last wire                    1.3                 2.1
Total                        440.3               387.0
Without the late derate      419.3               368.6
OCV part                     21.0                18.4
===========================  ==================  ====================================

The next table gives dfi_clk's breakdown on the same terms. Its latest
sink is u_cmd_path.dfi1_wrdata[144], a DFI port register, on its rising
edge.

===========================  ==================  ====================================
Stage                        Latest (cell+wire)  Mean of 3,042 registers
===========================  ==================  ====================================
Port and wire to the mux     14.0                14.0
Test clock mux               25.2                25.2
Root buffer                  26.3 + 0.5          26.3 + 0.5
Trunk level 1                42.6 + 50.0         40.5 + 40.7
Trunk level 2                30.3 + 9.5          29.0 + 7.6
Trunk level 3                28.8 + 13.6         24.8 + 4.2
Tap buffer                   21.6 + 0.2          21.9 (2,722 registers, 24.5 each)
Clock gate (tap to gate)     none                2.2 (320 registers)
Balance cells                71.0 (3 cells)      66.3 (every register)
Local level 1                25.8 + 2.2          24.7 + 0.8
Local level 2                26.3 + 2.4          27.8 + 2.6
Local level 3                34.0 + 13.3         32.5 (2,812 registers)
Last wire                    6.1                 1.7
Total                        443.8               393.2
Without the late derate      422.6               374.5
OCV part                     21.1                18.7
===========================  ==================  ====================================

The timer's own lines for the latch (its launching path, core_clk's
falling edge at 1,500 ps) show the root net and the first trunk level:

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
        1    7.9   29.9   15.3 1515.3 v core_clk (in)
        1    3.0   19.9   33.7 1549.0 v _074348_/Y (AO21x2_ASAP7_75t_SL)
        2   48.1   23.2   30.0 1579.5 v trunk_core_clk_root/Y (BUFx24_ASAP7_75t_SL)
                  125.0   41.1 1620.6 v trunk_core_clk_1_1/A (BUFx24_ASAP7_75t_SL)
        2   17.0   29.1   50.1 1670.7 v trunk_core_clk_1_1/Y (BUFx24_ASAP7_75t_SL)
   ...
        1    0.6   12.9   24.6 1762.2 v trunk_core_clk_3_7_regs/Y (BUFx24_ASAP7_75t_SL)
        1    0.6   12.7   25.1 1787.3 v clock_delay_711072/Y (BUFx4_ASAP7_75t_SL)
        1    0.6   12.6   25.0 1812.4 v clock_delay_7911144/Y (BUFx4_ASAP7_75t_SL)
        1    2.9   16.1   27.9 1840.2 v clock_delay_13411199/Y (BUFx4_ASAP7_75t_SL)
   ...
       20   14.1   21.4   33.9 1939.0 v clkbuf_leaf_15_trunk_core_clk_3_7_regs_out/Y (BUFx12_ASAP7_75t_SL)
                   21.6    1.3 1940.3 v scan_lockup_12_0/CLK (DLLx1_ASAP7_75t_L)

3 Spread, local trees and taps
===============================================================================

The register arrivals spread as follows (ps, SS). The FF column times the
same sinks in the fast corner's session, for reference.

==========  =====  =====  =====  =====  =====  =====  ==============================
Clock       Min    10%    50%    90%    Max    Mean   FF min / mean / max
==========  =====  =====  =====  =====  =====  =====  ==============================
core_clk    328.8  371.9  383.6  412.5  440.3  387.0  233.9 / 276.1 / 306.7
dfi_clk     365.6  372.5  390.7  422.4  443.8  393.2  254.7 / 275.3 / 318.8
==========  =====  =====  =====  =====  =====  =====  ==============================

At FF the two latest SS sinks arrive at 293.2 ps (the latch) and 318.8 ps
(the DFI register, also dfi_clk's latest at FF). The macro clock pins,
each behind a BUFx24 of its own, arrive at 358.0 to 408.0 ps (10 pins) on
core_clk and 390.3 to 408.9 ps (6 pins) on dfi_clk, before the latest
registers.

The taps are loaded very unevenly. The following table gives the
registers under each tap: through the tap buffer, and through the clock
gates that the tap drives.

=====  ===================================  ===================================
Tap    core_clk: free / gates / gated       dfi_clk: free / gates / gated
=====  ===================================  ===================================
3_0    73 / 0 / 0 (3 macro pins)            37 / 0 / 0 (3 macro pins)
3_1    330 / 33 / 4,288                     523 / 0 / 0
3_2    115 / 24 / 2,514                     583 / 1 / 160
3_3    77 / 4 / 782 (1 macro pin)           440 / 1 / 160
3_4    810 / 0 / 0 (1 macro pin)            332 / 0 / 0
3_5    868 / 2 / 544 (2 macro pins)         281 / 0 / 0
3_6    28 / 0 / 0                           33 / 0 / 0
3_7    338 / 0 / 0 (3 macro pins)           493 / 0 / 0 (3 macro pins)
=====  ===================================  ===================================

Tap 3_1 of core_clk drives 33 gates and its tap buffer on one net of 255.5
um (107.6 um from the driver to its farthest gate), with 52.2 ps of wire
delay to the latest gate. The gate wire averages 31.3 ps per gated
register, more than the gate itself (23.0 ps).

The following table gives the ten latest local trees of each clock (ps,
latest register). The levels are the local tree's buffer stages on the
latest register's path, cell and wire together.

===================================  =====  =====  ======  ===============  ==================
Local root (tap)                     Sinks  Mean   Latest  Balance cells    Levels
===================================  =====  =====  ======  ===============  ==================
core: trunk_core_clk_3_7_regs        338    393.6  440.3   3, 78.1          27.2 / 29.6 / 41.9
core: trunk_core_clk_3_3_regs        77     416.7  426.2   4, 99.5          25.2 / 33.2
core: u_cmd_path.g_entry[11] gate    46     420.1  422.8   4, 91.9          25.3 / 27.9
core: u_write_buffer.u_beat_gate     320    414.6  422.7   2, 46.3          23.7 / 27.6 / 50.4
core: u_write_buffer.u_prev_gate     256    420.4  422.7   3, 68.2          24.1 / 26.4 / 31.7
core: trunk_core_clk_3_4_regs        810    411.7  420.0   3, 68.1          25.8 / 37.8 / 41.5
core: u_write_fifo1.g_entry[4] gate  160    413.6  419.5   4, 90.5          29.0 / 40.7
core: trunk_core_clk_3_5_regs        868    391.4  405.5   2, 46.2          26.4 / 45.8 / 39.2
core: trunk_core_clk_3_2_regs        115    397.5  402.5   2, 48.3          27.2 / 42.9
core: u_write_fifo1.g_entry[3] gate  160    393.8  401.6   2, 48.4          28.8 / 45.8
dfi: trunk_dfi_clk_3_4_regs          332    429.8  443.8   3, 71.1          28.0 / 28.7 / 47.3
dfi: trunk_dfi_clk_3_7_regs          493    403.7  413.7   3, 68.0          23.9 / 31.9 / 44.7
dfi: trunk_dfi_clk_3_5_regs          281    405.2  412.5   3, 68.7          25.2 / 27.9 / 35.8
dfi: trunk_dfi_clk_3_3_regs          440    392.1  401.2   3, 68.9          24.0 / 29.6 / 43.9
dfi: trunk_dfi_clk_3_1_regs          523    387.8  395.8   3, 68.9          24.7 / 30.1 / 42.7
dfi: trunk_dfi_clk_3_6_regs          33     392.5  393.3   4, 89.8          24.6 / 26.7
dfi: u_cmd_path.g_port[1] beat gate  160    383.1  385.9   4, 91.2          28.8 / 35.6
dfi: trunk_dfi_clk_3_0_regs          37     379.0  381.0   4, 89.7          26.6 / 30.8
dfi: u_cmd_path.g_port[0] beat gate  160    376.3  379.6   3, 68.0          26.2 / 29.3 / 26.3
dfi: trunk_dfi_clk_3_2_regs          583    371.7  377.4   2, 46.6          26.2 / 31.8 / 36.2
===================================  =====  =====  ======  ===============  ==================

Balance cells carry 41.2 ps of core_clk's mean (10.6%) and 66.3 ps of
dfi_clk's (16.9%). Only the link RX trees of core_clk (2,048 registers
under 9 gates) have none, and they are now among the earliest (means
365.9 to 377.5 ps).

4 Trunk wires
===============================================================================

The following table gives the routed trunk nets that stand out, from the
database's wires (rising edge, extracted delay to the net's latest load).
A straight net of the same reach costs 7 to 8 ps: trunk_core_clk_1_1_out
(93.7 um, half of it on M6) has 6.9 ps, trunk_dfi_clk_1_0_out (94.6 um on
M4) 8.0 ps.

==========================  =====  ======  ======  ===============================================
Net                         Reach  Routed  Wire    Layers (um)
==========================  =====  ======  ======  ===============================================
trunk_core_clk_root_out     94.8   327.6   41.6    M4 149.1, M5 126.4, M6 35.6, M7 15.7
trunk_dfi_clk_root_out      95.0   287.5   50.0    M4 184.8, M5 100.9, M3 1.8
trunk_core_clk_2_1_out      24.1   109.9   12.9    M5 59.5, M4 36.2, M6 10.2, M7 3.9
trunk_dfi_clk_2_2_out       26.7   103.6   13.6    M5 57.2, M4 26.5, M6 19.6
trunk_core_clk_3_1_out      107.6  255.5   52.2    M4 140.8, M5 103.0, M3 8.2 (34 loads)
trunk_core_clk_3_2_out      59.6   136.8   40.9    M4 88.5, M5 32.6, M3 9.3 (25 loads)
==========================  =====  ======  ======  ===============================================

Both root nets run about three times their reach, mostly on M4 and M5
(M5 runs across the strip, which is 92 um tall), and reach the level-1
buffers with 125 to 150 ps of slew. That slew makes the level-1 BUFx24
cost 40 to 54 ps where the Liberty gives 26 to 29 ps at its 17 fF. Why
the router took the root nets around was not examined; the routing
congestion at the middle row was not read.

5 The four readings of the miss
===============================================================================

(a) The trunk takes about 210 ps to reach taps at most about 190 um away,
about twice a repeated upper-layer trunk's cost. Confirmed. The last
trunk level's outputs are reached at 204 to 221 ps on core_clk (214.1 ps
on the mean path) and 202 to 241 ps on dfi_clk; the farthest taps lie 162
um along the strip from the mux, about 205 um of wire from the port. Of
the 171 ps from the mux's output to the taps, the root net's wire and the
slow level-1 buffer behind it take 40 to 55 ps more than a straight wire
would (section 4), and the four BUFx24 stages in series cost at least 22
to 26 ps each, even level 3 at its 1 to 4 fF. Root, two repeaters about
80 um apart on M6 and their wires come to about 100 ps, so the trunk
costs about 1.7 times that.

(b) dfi_clk serves about 3,000 flops yet its nominal is later than
core_clk's. Confirmed, and the cause is the balance, not the load. Every
dfi_clk register sits behind 2 to 4 balance cells (66.3 ps on the mean,
against 41.2 ps for core_clk). The balance step takes one target for the
local trees of all three clocks, the 90th percentile of their means at
placement parasitics (365.6 ps in route-13's clock_balance.rpt), which
core_clk's gated trees set. Before the balance the dfi_clk trees' means
were 272.8 to 309.1 ps, so each got cells up to core_clk's target,
although dfi_clk is asynchronous to core_clk and no path needs the two to
match. Without its balance cells dfi_clk's mean would be about 327 ps.
Its trunk costs what core_clk's does (212.8 against 214.1 ps to the taps).

(c) Balancing every local tree to the 90th percentile lifts all to the
slowest. Confirmed, and after routing the lifted trees are the latest. 8,719 of 10,767 core_clk registers
and all dfi_clk registers are behind balance cells, and the 90th
percentile target (365.6 ps) lay within 3 ps of the slowest tree at
placement (368.4 ps). Both latest sinks sit on balanced trees (78.1 and
71.1 ps of balance on their paths): the trees that were lifted grew more
from placement to the routed database (trunk_dfi_clk_3_4_regs from 374.6
to 429.8 ps mean, trunk_core_clk_3_7_regs from 366.7 to 393.6 ps) than
the unbalanced link RX trees, which are now among the earliest.

(d) The latest sinks are a lockup latch and a DFI port register hung
deeper than their paths need. Ruled out. The latch hangs on the same leaf
buffer as 19 registers and passes the same 3 local levels; on its rising
edge the same pin arrives at 393.6 ps, as the flops beside it do. Its
46.7 ps more is the falling edge, which every buffer of the path passes
more slowly at SS (mux 33.7 against 26.3 ps, level 1 91.2 against 82.2,
the three balance cells 78.1 against 68.1). The DFI register is 14 ps
after the mean of its own local tree, which as a whole is dfi_clk's
latest (mean 429.8 ps): the tap is reached late (240.8 ps, with 50.0 ps
on the root net and 13.6 ps on trunk_dfi_clk_2_2_out, routed 103.6 um for
a 26.7 um reach), three balance cells add
71.1 ps and its leaf stage costs 47.3 ps (13.3 ps of wire into a BUFx12
driving 20 pins). The dfi1 port registers' mean, which the own port check
finds 50.6 ps from nominal, lies in the same tree.

6 Budget
===============================================================================

The budget below is for the latest sink of each clock at the tree stage
(SS, placement parasitics, with the SDC's derate), which must reach at
most 310 ps there. The remaining 40 ps of the 350 ps limit are the margin
for routing: route-13's routed means came 21 ps (core_clk) to 55 ps (one
dfi_clk tree) after the tree stage's, most of it on the detoured trunk
nets. The items are stage delays without the derate, and the OCV line
adds the 5% late derate on them.

============================  ========  ========  ================================  ==================
Item                          core_clk  dfi_clk   Basis                             route-13 latest,
                                                                                    core / dfi
============================  ========  ========  ================================  ==================
Port and test clock mux       45        40        measured, unchanged               46.7 / 37.3
Root buffer                   27        26        measured, unchanged               29.1 / 25.5
Trunk to the taps             70        70        2 levels of BUFx24 at 15 to 20    149.4 / 166.5
                                                  fF (26 to 29 ps) and 80 to 95 um  (3 levels)
                                                  of M6 (7 to 9 ps) each; each
                                                  level-2 net serves two taps
Tap buffer or gate            25        25        BUFx12f at 2 to 5 fF (16 to 19    24.6 / 20.7
                                                  ps); ICGx3 at 5 to 10 fF (23 to
                                                  30 ps) with the gate at its tap
Balance                       10        0         at most one BUFx4 (22 ps) on the  74.4 / 67.7
                                                  early trees, none on the latest
Local tree                    90        90        3 levels and last wire; leaf      95.2 / 104.8
                                                  BUFx16f at 15 to 25 fF (23 to 27
                                                  ps)
OCV (5% late derate)          13        13                                          21.0 / 21.1
Total at the tree stage       280       264       at most 310
Reserve to 310                30        46
Margin for routing            40        40        route-13: +21 to +55 ps
Limit                         350       350                                         440.3 / 443.8
============================  ========  ========  ================================  ==================

7 Structural changes
===============================================================================

The following table gives the changes that the budget needs, with the
saving at the latest sinks estimated from the measured stages and the
kit's SS tables (20 ps input slew). None of them has been built or run.

===  ===================================================  ==================================================
#    Change                                               Estimated saving at the latest sink
===  ===================================================  ==================================================
1    Trunk on M6 and M7 as planned (a layer range of      core_clk about 80 ps: root net wire 41.1 to about
     its own or a pre-route), so that the root nets       8 ps and level-1 buffer 50.1 to about 29 ps (54),
     run their 95 um reach straight, and level 3          level 3 (26.6 ps) less the longer level-2 nets;
     dropped, each level-2 net serving two tap points     dfi_clk about 100 ps: 57 on the root net, about
     46 um apart                                          15 on its detoured level-1 and level-2 output
                                                          nets, 28.8 for level 3; 65 to 70 ps on the mean
2    Balance each clock on its own, to its own median,    core_clk 55 to 75 ps: the 3 to 4 cells (78 to 100
     with the gates placed at their tap (gate wire 31.3   ps) of the latest trees down to at most one (22
     ps per gated register now), so that gated and free   ps); dfi_clk 49 ps: 71.1 to at most 22 ps (its
     trees start alike and few cells are needed           trees spread 36 ps before the balance)
3    BUFx12f or BUFx16f in place of BUFx24 and BUFx12     20 to 25 ps: the tap buffer at 1 to 5 fF (22.4 to
     where a clock stage drives under 25 fF               25.9 ps for BUFx24, 15.6 to 18.6 for BUFx12f), the
                                                          local top at 8 to 10 fF and the leaf at 15 to 25
                                                          fF (BUFx12 about 28 to 34, BUFx16f 23 to 27)
===  ===================================================  ==================================================

On these figures the three together take about 160 to 180 ps off the
latest sinks, to about 270 ps after routing, within the budget. The lockup
latch can in addition hang on an earlier tree level, like the acknowledge
registers' early offset, which takes its falling edge's 46.7 ps away;
alone that moves core_clk's latest sink only to 426.2 ps
(trunk_core_clk_3_3_regs), since the next sinks follow closely. Fewer
taps were not counted: 4 taps would put about 2,700 core_clk registers
under each, and their local trees would likely need a fourth level.

8 Not run or not checked
===============================================================================

The savings are estimates from the measured stage delays and the
Liberty's tables; no tree was rebuilt, so the changes' effect on skew,
hold buffers and routing is not known. The routing congestion along the
middle row, which may be why the root nets detour, was not read. cfg_clk
(134 registers, behind 12 balance cells) was not broken down. The FF
session gives arrivals only, without a breakdown. The macros have
typical-only timing views, which matters here only for the macro clock
pins' arrivals.
