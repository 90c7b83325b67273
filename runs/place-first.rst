===============================================================================
First floorplan and placement of the full design
===============================================================================

1 Floorplan
===============================================================================

``make trial`` ran synthesis, floorplan, scan swap, power grid, placement,
reports and picture on the first lint-clean RTL, three times as the faults
below were fixed (the RTL changed a little between runs). The outline comes
from the measured area: in the third run 9,891 um2 of cells and 7,607 um2
of macros at 52% give a core of 367.25 x 91.80 um (51.9% after rounding to
rows and sites) inside a 369.41 x 93.96 um die.

The core is under 92 um, where the plan lays the replay RAMs on their side.
The R13 trial showed that a rotated RAM gets no router access point
(runs/r13-rotated-ram-trial.rst), so the RAMs stand upright against the
north edge of the TX half with their pins facing west, just west of the
port 1 queues. An upright RAM (84 um) leaves a 7.8 um sliver to the south
edge, narrower than the 10 um clearance. A soft blockage fills the sliver, so
it holds no logic and counts as part of the RAMs' footprint. The following
table gives the macro placement.

=====================  ===========  ===========  ==============================
Macros                 Orientation  Pins face    Place
=====================  ===========  ===========  ==============================
port 0 queue RFs (3)   MY           east         west end, south edge
port 1 queue RFs (3)   R0           west         east end, south edge
write buffer A         R0           west         mid-length, south edge
write buffer B         MY           east         mid-length, south edge
replay RAMs (2)        R0           west         TX half, north edge
=====================  ===========  ===========  ==============================

Every macro has a 5 um band in front of its pins and its pin centres on M4
tracks. check_power_grid is clean on VDD and VSS, and every one of the 13,946
flops became a scan flop.

2 First run and its faults
===============================================================================

The first placement (density 0.70, timing and routability driven, then
port buffers, repair_design, repair_timing and detailed placement) met
timing at SS with ideal clocks:

.. code-block:: text

   [INFO RSZ-0094] Found 44 endpoints with setup violations.
       final |  ... |    1.909 | ... |      0 | u_read_align.g_port_rf\[0\].g_rf\[0\].u_rf.u_macro/ren_in
   worst slack max 4.6
   worst slack min 17.6
   tns max 0.0

The electrical report and the floorplan check then showed three faults:

.. code-block:: text

   scan_en_port_buffer9991/Y             320.00 54147.44 -53827.44 (VIOLATED)
   u_read_align.rel_data[266]$_DFF_P_/SE  320.00 152558.56 -152238.56 (VIOLATED)
   (14,011 SE pins)
   FAIL 44 logic cells stand in macro pin bands
   FAIL pin dfi_clk on the north edge, expected south
   FAIL pin dfi_rst_n on the north edge, expected south

scan_en and scan_mode are held by case analysis in the functional SDC, so
repair_design skipped their nets and scan_en drove 14,012 loads from one
buffer. The pin bands were soft blockages, which global placement and
legalization do not keep logic out of. dfi_clk and dfi_rst_n were placed
with ``-placed_status``, and the pin placer then moved them.

3 Fixes
===============================================================================

Placement lifts the case analysis on the two test pins for buffer_ports and
repair_design and sets it again for timing repair. The pin bands are hard
blockages during placement and soft again before check_placement, because
the taps inside a hard blockage fail its row check (3,032 cells in a trial
on the placed database). The clock and reset pins at the midpoints are
placed FIRM. Placement also runs global_connect after the repairs and fails
on any supply pin left off VDD or VSS.

The second run stopped in legalization with the bands hard:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 66 instances:
   [INFO DPL-0035]  wire10212
   [INFO DPL-0035]  output9846
   [ERROR DPL-0036] Detailed placement failed.

64 of them were output port buffers, which start at their pins, and the
legalizer's default reach is 500 sites by 100 rows (27 um each way). The
third run gives it 100 um by 60 um, and the largest move was 38.7 um.

4 Results
===============================================================================

The following table gives the figures of the first and third runs at SS with
5% OCV derates, 10% on the macros, 30 ps setup and 10 ps hold uncertainty
and ideal clocks (reports in build/lmb/reports/place_*).

===========================  ==================  ==================
Figure                       First run           Third run
===========================  ==================  ==================
Setup WNS, core_clk          +4.6 ps             +17.1 ps
Setup WNS, dfi_clk           +40.6 ps            +119.1 ps
Setup WNS, cfg_clk           +173.1 ps           +243.4 ps
Setup WNS, crossings         not split out       +524.6 ps
Setup TNS                    0                   0
Hold WNS (ideal clocks)      +17.6 ps            +17.6 ps
Endpoints repaired           44                  75
Cells (no macros)            76,982              77,242
Cell area                    11,115 um2          11,174 um2
Utilization (cells, taps)    55.5%               55.7%
SLVT share of cells          14.9%               14.5%
Global route overflow        0, 11 extra rounds  0, 12 extra rounds
Global route wire length     960,329 um          956,515 um
Slew violations              14,025              1
Logic cells in pin bands     44                  0
Floorplan check              5 failures          passed
===========================  ==================  ==================

A last ``make trial`` with the final scripts (changes to comments and unused
variables only) gave the same slacks, cells and area, and a global route of
960,907 um after 10 extra rounds. On that database ``make check-floorplan``
passed and ``make early`` gave SIGNOFF PARTIAL with lock, placement (taps),
constrained, exceptions and sdc all passing in both modes.

The one slew violation left is an input of ``_097903_`` at 338 ps against
320 ps. The global router needed extra rounds to clear its first overflow,
and its final usage is 45% on M2 and M3, 38% on M4 and 6% on M7. The picture
(build/lmb/place.png) shows the logic gathered in the middle of the strip,
the CRC trees of RX and TX as dense round patches near the north edge, and
sparse rows above both queue groups at the ends.

5 Longest paths
===============================================================================

In both runs the worst setup paths run in core_clk from
``u_link_rx.peer_ack_seq[1]`` to the release logic of read_align: the read
enable (ren_in) of the three port 0 queue RFs
(``u_read_align.g_port_rf[0].g_rf[*].u_rf.u_macro``) and the registers
``read_count_q`` and ``beat_row_q``. The worst has 27 cell stages from the received
ack through the transmit window compare and the packer's ready to the shared
RF read enable, which then crosses the strip to the port 0 RFs at the west
end (75 ps in the last buffer, 78 ps of wire and a 178 ps slew at the RF
pin). Registering the packer's ready, or deciding release one cycle earlier,
would take this path off the limit before the clock tree and the hold
buffers of the RF inputs add to it.

The other groups have margin. In dfi_clk the worst paths start at
``u_reset_bridge.dfi_flush`` and end at ``u_read_align.g_capture[0].beat_q``
(+119 ps). In cfg_clk ``u_core_reset_sync.rst`` to ``u_regs.file_dfi_q`` is
worst (+243 ps). The crossings' worst is ``u_cmd_path.fifo_entry`` to
``u_cmd_path.head_spacing_q`` (+525 ps against its 1000 ps bound).

6 Not checked
===============================================================================

Hold at FF, clock tree, routing, IR drop and the shift mode timing are not
judged at this stage. The timing of the queue and replay macros rests on
their typical-only Liberty and is an estimate.
