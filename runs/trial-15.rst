===============================================================================
Trials 15: route-14's misses at their causes, judged at global route
===============================================================================

1 Causes read on route-14
===============================================================================

Each cause below was read from route-14's databases and reports in
sessions of their own (the final database with its SPEF at SS, and the
stage databases), before any change.

- Func setup, -38.9 ps at SS: u_link_tx.next_seq_q[3] launches at 396.5 ps
  into the read enables of port 0's queue RFs, whose rclk arrives at
  315.5 ps. The paths into next_seq_q had 200 ps or more of slack at SS and
  the paths out of it to the link TX beat registers 19 ps or more, so an
  early launch clock costs nothing there. The acknowledge registers, which
  launch the same release path, already have a -80 ps target (route-14
  measured them 43.6 ps before the mean).
- Slew, 488.2 ps at SS on u_read_align.tag_mem[20][3]/SI: the scan step
  from u_write_buffer.prev_row[234] runs through two repeaters that
  repair_design put in at global route; the second (wire20498) stands at
  (150.8, 1.6) um, 25 um below its driver on the bottom row, having been
  legalized out of the macro region that its place fell in. The last wire
  then runs 82 um east and 19 um north to the SI pin. Global route already
  reported 484 ps there after repair.
- Shift hold, -0.055 ps at FF on u_cmd_path.u_write_sync.stage1[0]: the
  ECO stage's shift sessions found the four first stages of that
  synchronizer at -7.8 to -2.4 ps and swapped them to -0.1 to +0.1 ps;
  the launch and capture registers hang on different trunk clocks, which
  share only scan_clk in shift mode.
- Latest clock sinks: at SS the three latest core_clk sinks are replay
  RAM 1 (406.6 ps), replay RAM 0 (405.5 ps) and then link TX registers at
  397.0 ps (link_tx_data, ram_q, beat_q, crc_q); dfi_clk's three latest are
  port 0's queue RF write clocks (353.5, 352.6 and 350.8 ps), with every
  dfi_clk register at or under 343.8 ps. The macro clock buffers' taps were
  chosen from an estimate of the buffer's stage (the leaf's own stage).

2 Changes
===============================================================================

The following table gives the changes and the files that hold them.

=====================================  =======================================================
Change                                 Where
=====================================  =======================================================
next_seq_q launches 80 ps early        flow/offsets.tcl (an entry beside the acknowledge
                                       registers')
Macro clock buffers settle on their    flow/clock_taps.tcl (settle_macro_clocks), flow/cts.tcl;
timed arrival                          CTS_MACRO_SETTLE_PS 10, CTS_MACRO_SETTLE_ROUNDS 3
Repeaters on long single-load steps    flow/grt.tcl (split_long_steps); GRT_STEP_CELL
                                       BUFx4f SLVT, GRT_STEP_UM 40
Synchronizer first stages take a       flow/shift_hold.tcl; SHIFT_SYNC_HOLD_MARGIN_PS 30,
30 ps shift hold margin                SHIFT_SYNC_HOLD_CELL HB1xp67 RVT
=====================================  =======================================================

The settle times each buffered macro clock pin at placement parasitics once
the buffers are in, and moves the buffer's input one net up or down the
ancestors of its leaf while that brings the pin nearer its target by more
than 10 ps; a move that does not is undone.

3 Trials
===============================================================================

Both trials ran from route-14's stitched database (seeded by copying its
stage databases and keys; the stitch stage's key was unchanged) to global
route, with NUM=8.

Trial 15-0 (commit `69cb55f`) set the shift hold margin to 20 ps for every
shift path instead of the synchronizer margin. Its hold stage put 7,181
hold buffers in (+3.6% of area; route-14: 929 at 15 ps), since most scan
steps lie between 15 and 20 ps at placement parasitics; it was stopped in
global route and the margin went back to 15 ps with the synchronizer
margin added (commit `fad8116`).

The following table gives trial 15-a (commit `fad8116`) against route-14.

============================================  ===================  ===================
Figure                                        route-14             trial 15-a
============================================  ===================  ===================
Tree stage setup and hold WNS                 +2.0 / +8.0 ps       +4.0 / +8.0 ps
Tree stage hold buffers                       6,973                6,822
Macro clock buffers moved by the settle       -                    9 of 16
Hold stage hold buffers, synchronizer cells   929, -               959, 28 (50 stages)
Global route before repair, setup / hold      -196.7 / -31.5 ps    -169.9 / -47.0 ps
Global route after repair, setup (TNS)        -113.3 ps (-261.2)   -65.7 ps (-228.1)
Repeaters on long single-load steps           -                    5 on 2 steps
Slew, cap and fanout misses after repair      3                    0
============================================  ===================  ===================

At the tree stage the settle found the buffered macro pins 5 to 45 ps late
of their targets at placement parasitics (replay RAM 1: 397.8 ps against
352.2 ps) and moved 9 buffers one level up; replay RAM 1 ended at
373.8 ps. Of the 7 not moved, one was within 10 ps of its target, and for
6 (port 1's RFs and write buffer macro B, 10.5 to 22.9 ps late) a move up
did not bring the pin nearer by more than 10 ps and was undone.
The 5 repeaters went on two steps still over the limit after repair
(85.6 and 140.2 um long), and no pin was over the slew, capacitance or
fanout limit after them. Trial 15-a met the condition for routing (no
overflow, setup within the reach of the ECO stage's swaps, which took
route-14 from -110.6 to -38.9 ps), so run route-15 takes its flow.

Neither trial was routed, so their hold, shift and slew figures after
detailed routing, their DRC and their clock arrivals on extracted wires
are not known; route-15 measures them on the same flow.
