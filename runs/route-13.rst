=======================================================================================
Run route-13: the flow from a clean checkout to GDS, sign-off and own checks in one run
=======================================================================================

1 Run
===============================================================================

Route-13 is the committed flow of commit `97d0913` run in one go from a
clean clone (`git clone`, an empty build folder):

.. code-block:: text

   make signoff NUM=8 SIGNOFF_ARGS=--record
   make views NUM=8

`make signoff` started at 19:35 and ended after 8,626 s (2 h 24 min): the
flow to the GDS (21:25), `signoff run signoff/lmb.toml -j 8 --record` in
full, then the own checks. It exits with status 2 because the sign-off
verdict is FAIL (section 2). `make views` then wrote the hand-off views.

The flow's changes against route-12 (commit `97d0913`):

- Each macro clock pin gets a clock buffer of its own (BUFx24 SLVT) beside
  it, fed from the parent of its nearest leaf net, or from a higher
  ancestor for an early offset (flow/clock_taps.tcl). In route-12 the
  macros hung straight on leaf nets; three leaves that carried macro pins
  (25 fF each) beside registers ended with 113.4 ps of clock slew at TT
  at those registers, and the queue RFs were the latest sinks.
- The hold stage's shift-mode margin is 10 ps (5 ps before), for the port
  paths that route-12 left at -4.1 ps.
- The repair at global route works under a fanout limit of 64
  (GRT_MAX_FANOUT; the SDC sets none). Route-12's one data slew miss was
  net5911, 76 loads of one buffer, with 6.9 kohm in its extracted
  resistors (signoff's FF parasitics), 107 ps of wire delay and 328 ps of
  slew at its far pins at FF.

Before this run the same stages ran from route-12's stitched database in a
trial build (tree stage to global route), with the figures below up to
global route; route-13 gave the same figures from its own synthesis on.

=========================  =============================================
Stage                      Figures (stage logs; flow views)
=========================  =============================================
Tree stage                 16 macro clock buffers; 6,603 hold buffers
                           (route-12: 4,959), setup -79.7 ps and hold
                           +13.1 ps at placement parasitics
Hold stage (shift mode)    worst shift hold -167.1 ps before repair,
                           +6.3 ps after; 404 endpoints, 527 buffers
Global route               0 overflow; before repair setup -343.7 ps,
                           hold -36.0 ps; the electrical repair found 589
                           slew and 206 fanout violations and put 2,102
                           buffers on 744 nets; after repair setup
                           -32.6 ps (TNS -64.5), hold +14.6 ps, 363 hold
                           buffers at this stage
Detailed route             passes 0 to 6: 22,717, 3,588, 2,355, 64, 5, 5
                           and 0 markers (12.9, 20.0, 12.1, 6.7, 4.1, 0.7
                           and 3.5 minutes; 60.3 minutes for the stage on
                           14 threads, peak 36.5 GB)
ECO, func session          before: setup -30.9 ps, func hold +3.5 ps, 5
                           slew misses, 27 shift endpoints under 3 ps;
                           after: setup -7.3 ps, func hold +3.5 ps, no
                           slew miss; SLVT 14,492 of 84,325 cells
ECO, shift sessions        before repair: 3 endpoints under 0 ps at SS
                           (worst -9.75 ps), 12 at FF (worst -5.66 ps);
                           after both passes: none at SS, 1 at FF
                           (-1.43 ps, dfi1_rddata[151])
Final stage                setup -7.3 ps (TNS -7.3), hold +3.5 ps
=========================  =============================================

The setup miss left by the ECO stage is scan_in[13] into chain 13's first
flop, u_read_align.g_capture[1].in_data_q[60]/SI, placed 338 um east of
its port on the west edge. The stitch gives chains their scan_in ports in
index order, not by distance. The port budget counts from the clock's mean
arrival (the reference register at 387.5 ps at SS), and after the repeater
wire20589 (BUFx16f, made SLVT by the ECO stage) the last 210 um of wire
cost 84.6 ps. The ECO stage adds no repeater.

2 Sign-off
===============================================================================

From build/lmb/signoff-checks/signoff.log (`signoff run signoff/lmb.toml -j
8 --record`), with route-12's pending rows:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 402 s
           fail pending/slew/*: nothing fails under the pending row lmb:electrical:slew/*: remove the row
   FAIL  slack        34 of 36 items passed, 404 s
           fail setup/func/SS: -0.007213 ns (at least 0), scan_in[13] to u_read_align.g_capture[1].in_data_q[60]$_DFF_P_/SI; 1 of 29617 endpoints miss, by 0.007213 ns in all
           fail hold/shift/FF: -0.001426 ns (at least 0), dfi1_rddata[151] to u_read_align.g_capture[1].in_data_q[151]$_DFF_P_/D; 1 of 29617 endpoints miss, by 0.001426 ns in all [open: ...]
   FAIL  clocks       16 of 17 items passed, 1164 s
           fail pending/slew/*: nothing fails under the pending row lmb:clocks:slew/*: remove the row
   figures: bench_read_cycles_per_codeword=6 bench_write_cycles_per_codeword=6 bench_read_latency_cycles=11 bench_read_latency_slow_dfi_cycles=13 synth_cells=71667 die_area_um2=35109 core_area_um2=34107 cell_area_um2=13116 wire_length_um=8.7498e+05 power_mw=107.87 period_ns=1 setup_slack_ns=-0.007213 hold_slack_ns=-0.001426 timed_endpoints=60616 exceptions=14 excepted_endpoints=1264 max_delays_ns=3
   SIGNOFF FAIL lmb (not signed off): 24 passed; failed: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every other group passed: size, placement, structure, grid, design,
coverage, equiv, bench, crossings, lvs, parasitics, corners, power,
macros, gatesim, ir, routing, drc, mutants, exceptions, constrained, sdc,
rtl and goals. The lock group found no lock beside the clone (it sat
outside the project's folder) and compared nothing; `signoff run
signoff/lmb.toml --only lock` in the project's working checkout (commit
`97d0913` with this record's edits) then gave `PASS lock 2 of 2 items
passed`.

Closed against route-12:

- Data slew: no pin over 320 ps at any corner in either mode (worst
  310.4 ps at SS, output10428/A; 298.1 ps at FF).
- Clock slew: no clock pin over 60 ps at TT (worst 56.0 ps,
  u_write_buffer.data_macro/CLK; route-12: 31 pins, 113.4 ps).
- Shift hold: SS and TT pass; one endpoint at FF, -1.4 ps (route-12: 7
  endpoints, -4.1 ps).

New: func setup -7.2 ps at SS on the scan_in[13] path of section 1 (TT
+85.8 ps, FF +139.2 ps). Func hold passes at every corner (+3.5 ps at FF).
Port-register skew passes for every clock; dfi_clk's is 47.6 ps at SS
against 50.

Other figures: IR drop VDD 1.83%, VSS 1.02%; power 107.9 mW on the
workload at TT; routing 0 markers, opens and shorts; the DRC deck ran on
76 of 380 windows and passed every judged rule; LVS 7 of 7.

3 Own checks
===============================================================================

From the same `make signoff` (build/lmb/signoff-checks/):

.. code-block:: text

   own checks: 15 passed, 1 listed in signoff/pending, 1 failed

The one failed entry is the sign-off run itself (its FAIL verdict); the
listed one is check-clocks:

=========================  =============================================
Check                      Figure
=========================  =============================================
check-clocks               insertion delay 440.3 ps (core_clk, latest
                           scan_lockup_12_0/CLK) and 443.8 ps (dfi_clk,
                           latest u_cmd_path.dfi1_wrdata[144]/CLK)
                           against 350; nominal 387.0 / 393.2 / 358.0 ps
                           (core, dfi, cfg); port skew at most 59.5 ps
                           (dfi1) against 80; dfi1 port registers' mean
                           50.6 ps from nominal against 50 (miss); write
                           buffer macro B 21.0 ps and macro A 21.0 ps
                           from target (limit 30; route-12: 34.9 and
                           58.0), acknowledge registers 22.7 ps
offset table               macro B +21.0 ps SS / +8.3 ps FF (target 0),
                           macro A -29.0 / -26.4 ps (target -50),
                           acknowledge registers -57.3 / -41.2 ps
                           (target -80)
check-hold-area            5.98% of cell area (7,688 hold buffers)
check-vt                   SLVT 17.2% of cells (14,492)
check-outline              4:1 at 51.8%
check-scan                 16 of 16 chains shift at 10 ns
check-scan-trace,          pass
check-stitch-fails, the
-fails twins, xcheck
=========================  =============================================

4 After the run
===============================================================================

signoff/pending was rewritten for route-13: the two slew rows removed, the
shift hold row given route-13's figure, a row added for the func setup
miss, and check-clocks given its new figures. `signoff run
signoff/lmb.toml --only slack,electrical,clocks` then ran on route-13's
build with those rows (section 5 of this record gives its lines).

5 Recheck with route-13's pending rows
===============================================================================

`signoff run signoff/lmb.toml --only slack,electrical,clocks --out
/var/cache/so_recheck13 -j 8` on route-13's build, with the rewritten
signoff/pending (rows abbreviated here):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 303 s
   OPEN  slack        34 of 36 items passed, 303 s
           fail setup/func/SS: -0.007213 ns (at least 0), scan_in[13] to u_read_align.g_capture[1].in_data_q[60]$_DFF_P_/SI; 1 of 29617 endpoints miss, by 0.007213 ns in all [open: -7.2 ps at SS (1 endpoint): ...]
           fail hold/shift/FF: -0.001426 ns (at least 0), dfi1_rddata[151] to u_read_align.g_capture[1].in_data_q[151]$_DFF_P_/D; 1 of 29617 endpoints miss, by 0.001426 ns in all [open: -1.4 ps at FF (1 endpoint); ...]
   PASS  clocks       16 of 16 items passed, 912 s
   figures: period_ns=1 setup_slack_ns=-0.007213 hold_slack_ns=-0.001426
   SIGNOFF PARTIAL lmb (not signed off): 2 passed; open: slack; not run: lock, design, ...

6 Views
===============================================================================

`make views NUM=8` wrote all 9 views from route-13's final database
(Liberty at SS and FF each in a session of its own); `make check-views
check-views-fails` gave 27 checks with 0 failures, and refused both bad
folders. `make picture-final` drew doc/images/lmb_route.png.
