===============================================================================
Hold repair trials: setup margin, and no HB4xp67
===============================================================================

1 Question
===============================================================================

Run route-8 (runs/route-8.rst) repeats route-7. Its tree stage's hold
repair put an HB4xp67 on u_write_buffer.read_step[1]'s output: 119.5 ps at
SS, 41.4 ps at FF, for the hold of u_write_buffer.data_step[1], which had
54.3 ps of hold slack with the buffer in (runs/offset-trial-1.rst). The
buffer drives the inverter that feeds both data_step and the select tree of
every data bit of both write buffer macros, so it lies on every critical
path into them; route-7 ended at -29.5 ps at SS on macro B's data pins.
Route-7's first try (runs/route-7.rst) found a 122 ps HB4xp67 on the worst
path into the port 0 queue RFs. Can the hold repair keep off those paths?

Each trial took route-8's synthesis, floorplan, placement and stitch in a
build folder of its own and ran `make grt` (tree stage, shift hold stage,
global route) on 8 threads, beside route-8's sign-off. Figures at the tree
stage are placement parasitics with propagated clocks (SS setup, FF hold);
those of global route are the stage's own lines.

2 Trial 1: hold repair with a 40 ps setup margin
===============================================================================

repair_timing -hold at the tree stage and at global route got
`-setup_margin 40` (the flow's SETUP_SLACK_MARGIN_PS, 0, is a placement
setting and was left).

=======================================  ===================  ===================
Figure                                   route-8              trial 1
=======================================  ===================  ===================
Tree stage: hold buffers                 4,959                4,963
Tree stage: setup WNS, TNS               -79.7, -491.4 ps     -79.7, -204.0 ps
Tree stage: setup into macro A           -21.7 ps (77 pins)   +20.8 ps
Tree stage: setup into macro B           +1.1 ps              +1.1 ps
Global route, before repair              -133.1 / -9.7 ps     -142.8 / -33.6 ps
Global route, after setup repair         -41.5 ps             -76.5 ps (port 0
                                                              queue RF 2 ren_in)
Global route, hold buffers               431                  784
Global route, after repair               -33.3 / +14.8 ps     -130.6 / +14.8 ps
=======================================  ===================  ===================

At the tree stage the margin took the HB4xp67 off read_step: macro A's
inputs went from -21.7 to +20.8 ps and the stage's setup TNS fell to
-204.0 ps. Macro B's worst path starts at u_write_buffer.queue_older[1][2],
whose clock arrives 82 ps after macro B's, through a select tree of four
buffer stages of about 70 ps each; it did not move. At global route,
setup repair ended at -76.5 ps, and between it and the stage's end (-130.6
ps) ran electrical repair (21 buffers), hold repair (784 buffers for 637
misses from -33.5 ps) and detailed placement; which of them cost the 54 ps
was not examined. A scratch reading of the trial's
global-route database at placement parasitics put macro B's data pins at
-50.3 ps and scan_in[13] into chain 13's first SI at -92.0 ps. Worse at
global route than route-8, the trial was not routed.

3 Trial 2: no HB4xp67 among the hold cells
===============================================================================

The setup margin went back out, and HOLD_CELLS lost HB4xp67 (HB1xp67 to
HB3xp67 left): the HB4xp67's delay at SS is about three times its delay at
FF (119.5 against 41.4 ps on read_step[1]'s output), and in route-7's first
try a 122 ps one sat on the worst path into the port 0 queue RFs.

=======================================  ===================  ===================
Figure                                   route-8              trial 2
=======================================  ===================  ===================
Tree stage: hold buffers                 4,959                5,049
Tree stage: setup WNS, hold, TNS         -79.7, 13.0,         -79.7, 10.5,
                                         -491.4 ps            -169.2 ps
Tree stage: setup into macro A           -21.7 ps (77 pins)   +6.8 ps
Tree stage: setup into macro B           +1.1 ps              +1.2 ps
Shift hold stage                         299 buffers          341 buffers
Global route, before repair              -133.1 / -9.7 ps     -202.2 / -43.0 ps
Global route, after setup repair         -41.5 ps             -99.4 ps (scan_in[13]
                                                              into chain 13's SI)
Global route, hold repair                431 buffers, met     173 buffers, 823
                                         15 ps margin         misses from -45.0 ps,
                                                              not all met (RSZ-0064)
Global route, after repair               -33.3 / +14.8 ps,    -72.1 / +3.6 ps,
                                         TNS -176.1 ps        TNS -2,496.7 ps
=======================================  ===================  ===================

At the tree stage the macros' inputs improved again and TNS fell further,
but at global route the block started 69 ps worse in setup and 33 ps worse
in hold, and ended worse in both. Not routed.

4 Finding
===============================================================================

Both changes take the HB4xp67 off read_step[1] and mend the write buffer
macros' inputs at the tree stage (macro A by 28 to 42 ps), but neither
holds up at global route, where the block as a whole ended 39 to 97 ps
worse in setup than route-8. Macro B's worst path does not depend on the
hold buffers: it starts at queue_older[1][2], 82 ps after macro B's clock,
and runs through a select tree of four buffer stages of about 70 ps each.
What route-8's global route recovers, and what the trials' global routes
lose, was not traced path by path; the flow stays as route-8 ran it. Left
for the next runs: the select tree of the write data (registers duplicated
per macro, or the select decoded next to each macro), and a hold repair
confined to the branch that needs it.
