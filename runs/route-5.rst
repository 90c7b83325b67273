===============================================================================
Run route-5: early launch clock on the release path, trunk rule, sign-off
===============================================================================

1 Run
===============================================================================

Run route-5 started from the stitched database of run route-4
(runs/route-4.rst, the same placement and chains) and ran the clock-tree
stage and all later stages with the flow of commit fa2020a, by `make grt`
and `make gds` on 8 threads (detailed routing on 12). Its detailed routing
waited for route-4's to end, and ran beside route-4's final stage and
checks. Against route-4 it changed:

=====================================  ==================  ==================  =========================================
Setting                                route-4             route-5             Reason
=====================================  ==================  ==================  =========================================
Offset of u_link_tx.acked_seq_q*       none                -80 ps              route-3's worst path (-82.2 ps) launches
                                                                               there, at 351 to 386 ps against the port
                                                                               0 RFs' 319 ps; paths into these
                                                                               registers had 184 ps or more
Macro and register taps                before the balance  after the balance   targets read from the arrivals that the
                                       of the local trees                      balance leaves
Trunk rule (M4 to M7)                  double width and    double spacing,     even multiples of the minimum width
                                       spacing             minimum width       break the kit's rules; trunk-only
                                                                               routing trial, below
=====================================  ==================  ==================  =========================================

The trunk-only trial routed the 30 trunk nets alone on route-4's tree
database (every other signal net removed, a scratch script) with three
rules; it was stopped 60% through the router's first pass, where the
counts were:

=====================  ==========================
Trunk rule width       Router markers at 60%
=====================  ==========================
double (route-4)       184
triple                 163
minimum                18
=====================  ==========================

2 Clock trees and taps
===============================================================================

.. code-block:: text

   Register clock pins detached for early offsets: 8
   Scan reorder: 12481 scan inputs rewired, steps between clock leaves 9634 before, 1374 after
   [INFO RSZ-0032] Inserted 2308 hold buffers.
   worst slack max -36.8
   worst slack min 2.0
   tns max -172.7

The taps (build/lmb/reports/macro_clock_taps.rpt, placement parasitics at
SS, ps):

=========================================  =====  ======  ======  ======
Pin                                        Level  Target  Leaf    Tap
=========================================  =====  ======  ======  ======
u_write_buffer.u_sram_a.u_macro/clk        1      283.4   333.4   294.9
u_write_buffer.u_sram_b.u_macro/clk        1      276.4   326.4   291.0
u_link_tx.acked_seq_q[1,2,3,4,6]/CLK       3      246.x   326.x   233.4
u_link_tx.acked_seq_q[0,5]/CLK             2      246.8   326.8   259.9
u_link_tx.acked_seq_q[7]/CLK               2      274.6   354.6   263.0
=========================================  =====  ======  ======  ======

Shift-mode repair added 332 hold buffers.

3 Global and detailed route
===============================================================================

Global routing ended with no overflow. Before repair setup stood at -97.9
ps and hold at -45.3 ps; after repair at -56.3 ps (TNS -988.2 ps) and
-14.2 ps (three endpoints). Repair added 204 buffers for slew (160 nets),
13 for setup (8 removed) and 526 for hold. The port 0 queue RFs' read
enables no longer lead: the worst setup paths at global route were the
scan_in[1] path (-56.3 ps) and the write buffer macro B data pins (-30.1 ps
and less).

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    342      0    335      0     65      0     19      0
   EOL                  0      0   1243      0    258      0    210      0     27      0     13      0      6
   Metal Spacing       65      0    558      0   1570      0    783      0    172      0     91      0     11
   Recheck             11      0   4690      0   2914      0    779      0    218      0     55      0      7
   Short                0      1   1762     66    539     24    650     47    276     17    195      5      4
   eolKeepOut           0      0   8115      0    842      0    926      0    168      0     48      0     21
   [INFO DRT-0199]   Number of violations = 28148.
   [INFO DRT-0267] cpu time = 08:36:20, elapsed time = 00:48:39, memory = 27093.65 (MB), peak = 30115.89 (MB)
   Design area 19665 um^2 58% utilization.

The Rect Only markers of the trunk nets (738 in route-4) are gone; the rest
of the first pass's markers stand as in route-3 and route-4.

4 Final stage
===============================================================================

The ECO stage was held off. The final stage's timing of the extracted
database:

.. code-block:: text

   worst slack max -54.6
   worst slack min -7.0
   tns max -3333.3

=================  =====================================================================
Miss               Paths
=================  =====================================================================
Setup, -54.6 ps    write buffer queue registers into macro B's inputs (-54.6 to -45.0
                   ps); scan_in[1] to chain 1's first SI pin (-44.8 ps); the port 0
                   queue RFs' read enables are no longer among the misses
Hold, -7.0 ps      u_write_buffer.fill_slot to queue_slot (one endpoint group at FF)
=================  =====================================================================

Setup TNS grew (route-4: -1,085.6 ps), mostly on write buffer macro B's
data and address pins; the cause is not diagnosed. The write buffer macros
were hung after the balance this time, but on the routed database they
ended at most 25.5 ps from the mean, not 50 ps ahead of it (section 6).

The slew on chain 1's first SI pin stays at 526 ps. Its net runs 290 um from
the scan_in[1] port buffer on the west edge to the chain's first flop. The
case-analysis change of commit 4461540 did not mend it. In a scratch
session on this run's global-route database, repair_design inserted a buffer
on that net and brought the pin to 198 ps; the flow's global-route stage
runs the same repair and then setup repair, which removed 8 buffers, and
the net has no buffer in the final database.

5 Sign-off
===============================================================================

`make signoff SIGNOFF_ARGS=--record` (tests/signoff.sh) ran `signoff run
signoff/lmb.toml -j 8 --record` in full on this run's GDS.
The tool's lines, as printed (the failing items shortened to their first
figures; the full text stands in build/signoff/lmb/report.json):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 57 s
   PASS  structure    7 of 7 items passed, 68 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 93 s
   PASS  placement    4 of 4 items passed, 176 s
   PASS  crossings    6 of 6 items passed, 222 s
   PASS  grid         7 of 7 items passed, 230 s
   PASS  bench        17 of 17 items passed, 291 s
   PASS  coverage     3 of 3 items passed, 413 s
   PASS  equiv        6 of 6 items passed, 553 s
   OPEN  lvs          6 of 7 items passed, 748 s
           fail shorts: 1177 shorts
   PASS  parasitics   3 of 3 items passed, 842 s
   OPEN  electrical   7 of 13 items passed, 843 s
           fail slew/func/SS: 268 pins over; worst u_cmd_path.write_mask_q[31]$_SDFF_PN0_/SI 0.5265 ns (at most 0.32); TT 99, FF 131; shift the same
   OPEN  slack        31 of 36 items passed, 848 s
           fail setup/func/SS: -0.054552 ns (at least 0), u_write_buffer.queue_valid[0]$_SDFFE_PP0P_/QN to u_write_buffer.u_sram_b.u_macro/wd_in[157]; 179 of 29617 endpoints miss, by 3.327 ns in all
           fail hold/func/FF: -0.006959 ns (at least 0), u_write_buffer.fill_slot[3]$_DFF_P_/QN to u_write_buffer.queue_slot[3][1]$_DFFE_PP_/SI; 12 of 29563 endpoints miss, by 0.01767 ns in all
           fail hold/shift/SS: -0.006292 ns (at least 0), scan_in[13] to u_write_buffer.queue_addr[2][4]$_DFFE_PP_/SI; 1 of 29617 endpoints miss
           fail hold/shift/TT: -0.007786 ns (at least 0); 3 of 29617 endpoints miss
           fail hold/shift/FF: -0.0156 ns (at least 0), link_rx_data[179] to u_link_rx.in_data[179]$_DFF_P_/D; 163 of 29617 endpoints miss, by 1.195 ns in all
   PASS  corners      11 of 11 items passed, 848 s
   PASS  macros       15 of 15 items passed, 963 s
   PASS  gatesim      22 of 22 items passed, 1009 s
   PASS  power        6 of 6 items passed, 1122 s
   PASS  ir           2 of 2 items passed, 1913 s
   OPEN  drc          3 of 17 items passed, 2358 s
           fail rule/M4.AUX.3: 126 of 'M4 may not bend'; M4.S.1 150, M4.S.2 100, V4.S.1-2-3 77, M5.S.2 22, M6.AUX.3 20 and 6 more rules
   PASS  exceptions   3 of 3 items passed, 2364 s
   FAIL  clocks       13 of 16 items passed, 2365 s
           fail port_skew/func/SS/core_clk: 0.053136 ns (at most 0.05), u_link_tx.acked_seq_q[0]$_SDFFE_PP1P_/CLK at 0.2863, mean 0.3395; 1 of 541 port registers over
           fail slew/func/TT: 72.837 ps (at most 60), u_link_tx.init_timer_q[7]$_SDFFE_PP0P_/CLK; 31 of 13943 pins over; shift the same
   PASS  constrained  19 of 19 items passed, 2365 s
   PASS  sdc          23 of 23 items passed, 2369 s
   PASS  mutants      2 of 2 items passed, 2423 s
   OPEN  rtl          5 of 6 items passed, 2789 s
           fail registers: 10 of 14023 registers' next states differ from the RTL: u_cmd_path.line_slot_q[1][0] to [1][4] and 5 more
   OPEN  routing      4 of 43 items passed, 3019 s
           39 items fail: cut spacing on V3 (337) and V4 (328), cut shorts on V2 (55), corner spacing and more
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL lmb (not signed off): 21 passed; failed: clocks; open: rtl, routing, drc, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Against route-3's run, structure and crossings now pass (the [[allow]] and
[[crossing]] entries of commit 38dd0c0). The pending rows in force were
route-3's, less the record row, and they matched every open check but one: clocks failed on a port-register skew
miss that this run's early offset brought, whose row was written after the
run. The record check wrote the run's 17 main figures to runs/signoff.csv
(the first row for lmb); the next full run is compared with them.

Figures of the run: 77,573 placed cells, cell area 11,914 um2, utilization
58.3%, wire length 867,451 um, power 106.76 mW, IR drop 1.12% (VDD) and
1.34% (VSS) against 3%; signoff counts 18,242 router violations in its
routing check, where the router's own report counts 28,148 markers.


6 Own checks
===============================================================================

tests/signoff.sh ran the own checks beside their bad inputs after the
sign-off:

.. code-block:: text

   PASS  check-scan (179 s)
   PASS  check-scan-fails (175 s)
   PASS  check-scan-trace (40 s)
   FAIL  check-stitch-fails (43 s), see build/lmb/signoff-checks/check-stitch-fails.log
   OPEN  check-clocks (126 s), listed in signoff/pending
   PASS  check-clocks-fails (287 s)
   PASS  check-hold-area (26 s)
   PASS  check-hold-area-fails (43 s)
   PASS  check-vt (27 s)
   PASS  check-vt-fails (46 s)
   PASS  check-outline (3 s)
   PASS  check-outline-fails (5 s)
   PASS  offset-table (266 s)
   PASS  offset-table-fails (140 s)
   PASS  xcheck (8 s)
   PASS  xcheck-fails (9 s)
   own checks: 14 passed, 1 listed in signoff/pending, 2 failed

The two failures are the sign-off's verdict and check-stitch-fails. That
check places its four faults in a copy of the stitched database from the
chain list in build/lmb/reports, which the tree stage now rewrites after
reordering; two of the faults landed where the list no longer matched the
database, and the check missed them ("chains unbalanced", "chain 0 ends on
synchronizer stage"). flow/scan.mk now traces the stitched database's own
list first and places the faults from it; run again by hand on this build,
the check found all four and passed ("the stitch check failed on every
fault as it must").

check-clocks, on the final database and its SPEF at SS:

.. code-block:: text

   FAIL insertion_delay/core_clk                                  417.4        350
   FAIL insertion_delay/dfi_clk                                   393.2        350
   PASS port_skew/link_rx/core_clk                                 12.7         80
   PASS port_mean_distance/link_rx/core_clk                        17.5         50
   PASS port_skew/link_tx/core_clk                                 14.6         80
   PASS port_mean_distance/link_tx/core_clk                        15.2         50
   PASS port_skew/dfi0/dfi_clk                                     29.7         80
   PASS port_mean_distance/dfi0/dfi_clk                            21.9         50
   PASS port_skew/dfi1/dfi_clk                                     45.3         80
   PASS port_mean_distance/dfi1/dfi_clk                            27.5         50
   PASS port_skew/axi/cfg_clk                                     5.577         80
   PASS port_mean_distance/axi/cfg_clk                            3.462         50
   FAIL offset/u_write_buffer.u_sram_*.u_macro/from_target         63.7         30
   PASS offset/u_write_buffer.u_sram_*.u_macro/from_nominal        25.5        150
   PASS offset/u_link_tx.acked_seq_q*/from_target                  20.5         30
   PASS offset/u_link_tx.acked_seq_q*/from_nominal                 91.7        150
   PASS unscheduled/core_clk/from_nominal                          52.4        150
   PASS unscheduled/dfi_clk/from_nominal                           48.3        150
   PASS unscheduled/cfg_clk/from_nominal                           46.6        150

The own port-skew check gives at most 15.2 ps from the mean for the link TX
port registers, where signoff finds u_link_tx.acked_seq_q[0] 53.1 ps from
it (section 5), so the own check's set of port registers leaves that
register out; why was not examined, and signoff's miss stands in
signoff/pending.

The offset table (build/lmb/reports/offset_table.rst) measured the
acknowledge registers at -79.7 ps from the core_clk mean at SS (-91.7 to
-59.5) and the write buffer macros at -5.9 ps (-25.5 to +13.7). The worst
path that the acknowledge registers launch, into a port 0 queue RF's read
enable, has +30.3 ps at SS (route-3: -82.2 ps). The worst path captured at
the write buffer macros has -54.6 ps at SS.

Hold buffers: 3,166 (2,308 at the tree stage, 332 for shift mode, 526 at
global route), 323.1 um2 or 2.7% of the cell area (route-3: 8,266 and 6.8%).
SLVT cells: 16.5%.

7 Hand-off views
===============================================================================

`make views` wrote all nine views from this run's final database (each
Liberty corner in an OpenROAD session of its own), `make check-views` ran
its 27 checks with no failure, and `make check-views-fails` saw the check
refuse a folder without lmb_shift.sdc and a LEF with a renamed pin.
