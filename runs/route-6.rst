===============================================================================
Run route-6: new synthesis (barred pin-access masters, packed line_slot_q)
===============================================================================

1 Run
===============================================================================

Run route-6 ran `make gds` from synthesis with the flow of commit 4754c51,
on 8 threads, in an empty build folder. It was stopped by hand at the start
of global routing, once its tree stage showed that one of its changes had not
taken effect (section 3). Run route-7 (runs/route-7.rst) took over its
synthesis, floorplan, placement and, with one setting changed, its stitch.

Against route-5 it changed:

=====================================  ==================  ==================  =========================================
Setting                                route-5             route-6             Reason
=====================================  ==================  ==================  =========================================
u_cmd_path.line_slot_q                 unpacked array      packed array        signoff rtl on route-5: 10 of 14,023
                                                                               registers' next states differ from the
                                                                               RTL (line_slot_q[1][0..4]), and
                                                                               line_slot_q[0][5..7] of the netlist
                                                                               have no RTL partner; synthesis had made
                                                                               the array a memory
Masters barred in synthesis and        none of these       AO221, AO222,       route-5's router markers per instance,
repair                                                     AO32, AO33, OA211,  section 2
                                                           OA22, OA222, OA33,
                                                           OR5
acked_seq_q[0] offset                  -80 ps              -55 ps (meant)      signoff port skew 53.1 ps against 50
Electrical repair at global route      once, no margin     25% slew, 20% cap   route-5: one slew miss at global route,
                                                           margin, and again   324 after detailed routing; setup repair
                                                           after setup repair  had removed chain 1's first SI buffer
=====================================  ==================  ==================  =========================================

2 Router markers by master
===============================================================================

flow/trials/marker_masters.tcl listed route-5's routed database
(/var/cache build folder of route-5, route.odb), and
flow/trials/marker_masters.py put each marker of the router's report
(reports/route_drc.rpt, 28,028 markers) on the standard cell under its
centre. 16,272 markers lay on M2. Per instance (masters with at least 30
instances):

==================  ========  =========  =========
Master              Markers   Instances  Per cell
==================  ========  =========  =========
AO33x2              72        32         2.25
AO221x1             1,757     783        2.24
AO222x2             414       369        1.12
AO32x1              1,172     1,273      0.92
OA222x2             153       197        0.78
OR5x1               61        103        0.59
OA211x2             2,143     4,286      0.50
OA22x2              125       308        0.41
SDFHx1 (scan flop)  3,859     13,909     0.28
AO21x1              1,398     6,348      0.22
NAND2x1             345       5,936      0.06
INVx1               127       7,721      0.02
==================  ========  =========  =========

On these masters most markers were end-of-line keep-outs in the middle
fifth of the cell (AO21x1: 1,185 of 1,398), that is between the cell's own
pin accesses, not at its edges. Padding between cells would not reach them,
so the masters drawing 0.4 markers a cell or more are barred; their x2 twins
share the pin layout and are barred with them.

3 Figures
===============================================================================

================================  ====================  ====================
Figure                            route-5 netlist       route-6
================================  ====================  ====================
Cells after synthesis             72,275                71,667
Barred masters among them         7,379                 0
Standard cell area (floorplan)    9,861 um2             10,066 um2
Core                              367.25 x 91.80 um     369.36 x 92.34 um
================================  ====================  ====================

The command path unit bench passed on the packed array, and CI passed 13 of
13 steps on a clean clone of 4754c51 (signoff bench, coverage and mutants
among them).

The tree stage's tap report (build/lmb/reports/macro_clock_taps.rpt) gave
u_link_tx.acked_seq_q[0] a target of 282.3 ps for a 362.3 ps leaf, that is
-80 ps: the offset entry written for it as
``{u_link_tx.acked_seq_q\[0\]* -55 ...}`` lost its escapes to Tcl's list
parsing, became a bracket set, and matched nothing, so the register fell to
the group's entry. The run was stopped there. Two findings followed:

- clock_taps matched the database's escaped names only; it now matches a
  name with or without its escapes, as the own checks do, and an entry with
  brackets is braced (commit d5297f9).
- On route-5's final database the register's QN reaches one port,
  scan_out[15]: it was chain 15's last flop, which makes it a scan_out port
  register in func mode. The stitch now keeps the acknowledge registers off
  the chain ends (SCAN_NO_END), so the register keeps the group's -80 ps and
  the -55 ps entry was dropped (commit bd3ffef).
