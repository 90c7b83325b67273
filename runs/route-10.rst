===============================================================================
Run route-10: the ECO stage on route-9's routed database
===============================================================================

1 Run
===============================================================================

Route-9 (runs/route-9.rst) routed the block in passes 0 to 4 and left, at
sign-off: setup -36.6 ps at SS (72 endpoints, macro B's data pins), func
hold -4.0 ps at FF (12 endpoints), shift hold -6.9 ps at SS and FF (64
endpoints at FF), slew misses on 21 to 64 pins over the three corners, one
router marker and 37 clock pins over the clock slew limit. Route-10 runs
the rewritten ECO stage (flow/eco.tcl, flow/eco_shift.tcl, commit
`0102af6`) on route-9's routed database. The build folder took route-9's
files with their keys (copied, not run again); `make build/lmb/final.gds
NUM=8` then ran the ECO stage (extraction, the two shift sessions, the edit
and route session) and was to run the final stage and the GDS.

The stage as run:

- Extraction of the routed database in its own session (flow/extract.tcl).
- One session a corner in shift mode (flow/eco_shift.tcl), each with only
  that corner's Liberty loaded and the parasitics read before the SDC, and
  with scan_en free: with scan_en held at 1, a clock gate's SE pin at 1
  passes no clock edge in OpenSTA, so every register behind a gate was
  untimed in the flow's shift sessions (section 2). Each writes the
  endpoints whose shift hold slack lies under 3 ps.
- The edit and route session (flow/eco.tcl), func constraints, both
  corners, the extracted parasitics read before the SDC: repair_design
  with a 10% slew margin; a buffer for each group of up to 24 loads still
  over the slew limit at either corner; repair_timing -setup with a 5 ps
  margin, no gate cloning and no pin swaps; a repeater halfway along each
  wire of 40 ps or more on a path still under the margin; a delay cell
  ahead of each endpoint under 3 ps of func hold (either corner) or on the
  shift lists, the smallest of seven cells that gives the delay, refused
  where the endpoint's func setup slack would fall under 5 ps. Cells that
  did not change were locked through detailed_placement; the wires of every
  net whose pins or cells changed were destroyed, and global_route
  -end_incremental and detailed_route (passes 0 to 4, 14 threads) rerouted
  them.

2 Shift-mode timing in the flow
===============================================================================

With the shift SDC as sign-off reads it (scan_en held at 1 by case
analysis), the flow's sessions do not time registers behind clock gates:

.. code-block:: text

   Startpoint: scan_in[9] (input port clocked by scan_clk)
   Endpoint: u_write_fifo1.g_entry[1].entry_q[108]$_DFF_P_
             (rising edge-triggered flip-flop)
   Path Group: unconstrained

Sign-off times the same path at -6.3 ps of hold at FF. The fast corner's
shift session on route-9's database listed 19 endpoints under 0 ps with
scan_en held, and 63 with scan_en free (sign-off: 64). The hold stage of the
flow (flow/shift_hold.tcl) reads the same SDC, so its shift hold repair has
not seen the gated registers either; it is unchanged in this run.

The input ports' budgets count from the register clock pin at the mean
arrival, which the SDC chooses when it is read. Read before the
parasitics, or with two corners loaded, the choice differs from
sign-off's, which reads one corner a session. The ECO sessions and the
final stage now read the parasitics first. The fast corner's shift session
still chose another pin than sign-off's (u_cmd_path.fetch_toggle_q/CLK
against u_link_rx.in_data[97]/CLK), and the scan_in paths read 2 to 6 ps
better here than in sign-off (scan_in[9] into entry_q[108]: -3.8 against
-6.3 ps).

3 Edits
===============================================================================

From build/lmb/reports/eco.rpt and build/lmb/logs/eco.log (flow view:
extracted wires for unchanged nets, no wires for the nets that the edits
changed):

.. code-block:: text

   ECO before: setup -36.6 ps, func hold -4.0 ps, 85 slew misses, 181 shift hold endpoints under 3 ps
   [INFO RSZ-0034] Found 122 slew violations.
   [INFO RSZ-0038] Inserted 96 buffers in 122 nets.
     slew buffer at 118.9 55.8 um for 21 loads of net11006
     slew buffer at 110.1 34.9 um for 9 loads of net10900
          0* |  ... |  -36.587 | ... |     86 | u_write_buffer.u_sram_b.u_macro/wd_in[152]
        108* |  ... |   -2.483 | ... |     86 | u_read_align.g_capture\[1\].in_data_q\[60\]$_DFF_P_/SI
   [INFO RSZ-0051] Resized 25 instances: 11 up, 0 up match, 0 down, 14 VT
     repeater at 226.1 73.7 um  u_read_align.g_capture[1].in_data_q[60]$_DFF_P_/SI wire 87.9 ps, endpoint slack -2.5 ps
   Hold endpoints: 255
   Hold cells: 255; endpoints not repaired: 0
   ECO after repair: setup 5.0 ps, func hold -38.5 ps, 0 slew misses
   ECO: 354 cells added, 25 changed or moved, 0 removed; 700 nets to reroute

The message of commit `0102af6` quotes 215 cells and 422 nets: those came
from a probe of the edits before the shift sessions let scan_en free
(42 shift endpoints instead of 181); the committed stage, as run here,
put in 354 cells and left 700 nets.

The hold cells are 231 BUFx2 SLVT, 11 BUFx2 LVT, 12 BUFx2 RVT and one
HB1xp67. The worst setup before the edits reads -36.6 ps, as sign-off's
on the same database (route-9's final stage, which read the SDC before the
parasitics, had -49.7 ps on the scan_in[13] path).

The func hold figure after the edits (-38.5 ps) is not a result: a cell
put ahead of one pin takes that pin off its net, and the net loses its
extracted parasitics in the session, so the other loads on it read
earlier arrivals. Each hold cell was chosen on its own pin's slack, read
right after it went in. Which endpoint read -38.5 ps was not reported by
the stage; the final stage's extraction and sign-off judge the result.

4 Router
===============================================================================

From build/lmb/logs/eco.log:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 9388.
   [INFO DRT-0267] cpu time = 07:48:01, elapsed time = 00:37:07, memory = 34913.47 (MB), peak = 38111.29 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 1419.
   [INFO DRT-0267] cpu time = 07:44:20, elapsed time = 00:35:41, memory = 35918.57 (MB), peak = 40211.47 (MB)
   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin u_write_fifo0.g_entry\[0\].entry_q\[77\]$_DFF_P_/SE does not have access point
   ECO: DRT-1231 on 1 pins, 1 wires destroyed, route round 2

The first pass of the round took 37 minutes, as long as a whole first pass
of the route stage (route-9: 40.6 minutes), although only 700 of the
block's nets had lost their wires; it ended with 9,388 markers. The second
pass brought them to 1,419. At the start of the third pass the router
stopped on a scan enable pin without an access point; the stage destroyed that net's wires and called
detailed_route again, which began again at its first pass over the whole
block:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 10826.
   [INFO DRT-0267] cpu time = 07:18:25, elapsed time = 00:34:32, memory = 33748.67 (MB), peak = 40211.47 (MB)
   [INFO DRT-0199]   Number of violations = 2850.
   [INFO DRT-0267] cpu time = 07:21:58, elapsed time = 00:33:35, memory = 34889.04 (MB), peak = 40211.47 (MB)
   [ERROR DRT-1231] Pin u_write_fifo0.g_entry\[5\].entry_q\[4\]$_DFF_P_/SI does not have access point
   ECO: DRT-1231 on 2 pins, 1 wires destroyed, route round 3

The second round ended its first pass with more markers than the first
round's (10,826 against 9,388) and its second with 2,850, and stopped at
the start of its third pass on two more register pins of write FIFO 0
(one of their nets had no wires to destroy). The run was stopped by hand
at 03:16, 3 hours after the stage began, at the start of the third round;
the peak was 40.2 GB. The stage wrote no database, so there is no final
stage, GDS or sign-off for route-10.

5 Findings
===============================================================================

- The edits work in the flow's view: the setup miss on macro B's data
  pins went by sizing and threshold swaps (25 cells; -36.6 to -2.5 ps,
  the rest on the scan_in[13] path, which got the repeater), the slew misses by
  96 + 2 buffers, the func and shift hold misses by 255 delay cells, none
  refused by the setup guard. Whether they hold after routing was not
  measured: the stage did not finish.
- The router's round is not incremental in time. Each call of
  detailed_route runs a whole first pass (34 to 37 minutes on 14 threads),
  and its markers (9,388 and 10,826) are far more than the 700 rerouted
  nets alone would explain; where they lie was not read (the stage writes
  its marker report only at the end of a call).
- DRT-1231 came at the start of the third pass in both rounds, on scan
  pins (SE, SI) of write FIFO 0's registers; whether cells that the round
  put in stand next to them was not checked. Destroying the named nets' wires and calling the router again
  does not converge here: each call starts over.
- With the stage held off again (ECO_ENABLE 0 in flow/config.mk), the
  committed flow runs its extraction and shift sessions and passes the
  routed database through.

Left for a next round: fewer touched cells near dense register rows (the
hold cells are 255 BUFx2 ahead of D and SI pins), the DRT-1231 pins' cells
and neighbours given their access before the route, the marker report
read after the first pass, and the hold cells' choice made on a view in
which the changed nets keep estimated wires.

6 The committed flow from the routed database
===============================================================================

After the stop, `make build/lmb/final.gds NUM=8` ran the committed flow
(ECO held off, commit `3f40c71`) in the same build folder from route-9's
routed database: extraction, the two shift sessions, the ECO session
(which reported and passed the database through), the final stage and the
GDS, 03:16 to 03:28. From build/lmb/logs/eco.log and final.log:

.. code-block:: text

   ECO shift: 1 endpoints under 3 ps of hold slack at ss
   ECO shift: 181 endpoints under 3 ps of hold slack at ff
   ECO before: setup -36.6 ps, func hold -4.0 ps, 85 slew misses, 181 shift hold endpoints under 3 ps
   ECO: held off (ECO_ENABLE 0), database unchanged
   worst slack max -36.6
   worst slack min -4.0
   tns max -728.1

The final DEF is byte for byte route-9's (the GDS files differ, by their
write dates among others; the layouts were not compared further). The
final stage's report now reads the parasitics before the SDC:

=======================  ===============  ===============  ===============
Figure (SS, func)        route-9 final    this run         route-9 sign-off
=======================  ===============  ===============  ===============
path delay group         -49.7 ps         -26.3 ps         -25.1 ps
core_clk group           -36.6 ps         -36.6 ps         -36.6 ps
Setup TNS                -751.6 ps        -728.1 ps        -726.9 ps
=======================  ===============  ===============  ===============

The 15 to 25 ps between the flow's and sign-off's figures for the scan_in
paths came from the order in which the final stage read the SDC and the
parasitics.

The report-capture procedure that flow/eco.tcl and flow/eco_shift.tcl each
carried then moved to flow/capture.tcl, which both source. `make
build/lmb/final.gds NUM=8` ran the ECO stage again with it (03:29 to
03:35, the same figures as above) and wrote a database whose content is
the same as before, so the final stage and the GDS, keyed on that content,
were not run again.
