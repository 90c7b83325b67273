===============================================================================
ECO trial 1: the ECO stage on route-5's routed database
===============================================================================

1 Run
===============================================================================

The ECO stage (flow/eco.tcl) is held off in the committed flow (its
threshold ECO_SLACK_PS is -1000 ps). This trial ran it once on a copy of
run route-5's routed database, in a scratch build, with the flow of commit
aabee00 and the threshold given on make's command line:

.. code-block:: text

   make eco ECO_SLACK_PS=0 NUM=8

It tests the retry that the stage runs when the router stops on a pin
without an access point (DRT-1231), which had not run to the end before
(runs/route-3.rst, section 5). Nothing of this trial enters the committed
flow or route-5's figures.

2 Repair
===============================================================================

.. code-block:: text

   ECO before: setup -54.6 ps, hold -7.0 ps
   [INFO RSZ-0038] Inserted 187 buffers in 231 nets.
       final |       0 |     141 |        0 |      1 |     0 |    +0.0% |   -2.297 |   -33418.0 |       -2.3 |      1 | u_read_align.g_port_rf\[0\].g_rf\[2\].u_rf.u_macro/re
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [WARNING EST-0027] no estimated parasitics. Using wire load models.
       final |       0 |     222 |            0 |    +0.1% |  -0.895 |  -0.895 | u_write_buffer.u_sram_a.u_macro/wd_in[39]
   [INFO RSZ-0032] Inserted 222 hold buffers.
   ECO: 410 cells added, 1776 nets to reroute

Repair's own figures: setup from -54.6 to -2.3 ps and hold from -7.0 to
-0.9 ps. They are the repairer's estimates on the extracted parasitics of
the routed database, with wire-load estimates for the nets that repair
changed (EST-0027), not extracted figures of a new route.

3 Reroute
===============================================================================

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
   [ERROR DRT-1231] Pin u_read_align.g_capture\[0\].in_data_q\[61\]$_DFF_P_/D does not have access point
   [ERROR DRT-1231] Pin u_write_fifo0.g_entry\[4\].entry_q\[137\]$_DFF_P_/SI does not have access point
   [ERROR DRT-1231] Pin u_write_buffer.prev_row\[203\]$_DFF_P_/D does not have access point
       Completing 10% with 0 violations.
   [ERROR DRT-1231] Pin u_cmd_path.line_valid_q\[26\]$_SDFF_PP0_/SI does not have access point
   [ERROR DRT-1231] Pin u_read_align.g_pointer\[0\].u_sync.q\[4\]$_DFF_P_/D does not have access point
       Completing 20% with 0 violations.
   ECO: DRT-1231 on 5 pins, 5 wires destroyed, route round 2

The router stopped about 10 minutes into its pass, as in route-3, on five
register pins, two of them (in_data_q[61] and prev_row[203]) the same as in
route-3's ECO round. The stage read the pins from the error and its log,
destroyed the wires of their five nets and started the route again: the
retry works as far as this.

The second round ran further, then stopped on five other register pins:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 20% with 0 violations.
   [ERROR DRT-1231] Pin u_link_rx.g_stage\[1\].g_beat\[3\].beat_q\[76\]$_DFF_P_/SI does not have access point
   [ERROR DRT-1231] Pin u_link_rx.g_queue\[1\].entry_q\[27\]$_DFF_P_/D does not have access point
   [ERROR DRT-1231] Pin u_link_rx.g_stage\[0\].g_beat\[3\].beat_q\[148\]$_DFF_P_/D does not have access point
       Completing 30% with 14885 violations.
   [ERROR DRT-1231] Pin u_cmd_path.fifo_entry\[428\]$_DFF_P_/D does not have access point
       Completing 40% with 14885 violations.
   [ERROR DRT-1231] Pin u_read_align.flush_age_q\[0\]$_SDFFE_PP0N_/D does not have access point
       Completing 50% with 14885 violations.
   ECO: DRT-1231 on 10 pins, 5 wires destroyed, route round 3

The third round had started its track assignment when the trial was
stopped by hand (make terminated), about 45 minutes after the repair, to
leave the session's time for the records. No ECO database was written, and
the trial has no extracted timing.

4 Reading
===============================================================================

- The retry does what it is written for: it reads the pins, destroys their
  nets' wires and routes again. Each round, though, meets new pins without
  access points further on in the pass, on nets that the round did not
  touch, and each costs 10 to 20 minutes before it stops. With at most three
  more rounds the stage would most likely end in its own error.
- Every round reruns the router's first pass over the whole block at full
  pace, since the routed database carries the first pass's markers
  everywhere. An ECO route is only as quick as the base route is clean.
- All ten pins are register D or SI pins. Whether they sit next to cells
  that the repair moved or added was not checked. If they do, the wires
  that the retry destroys are not what blocks them, and legalising the
  ECO's cells with padding, or keeping them off the rows where they abut a
  register, would be the next things to try.
