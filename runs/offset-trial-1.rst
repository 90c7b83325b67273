===============================================================================
Trial offset-trial-1: early clock for the write buffer's read_step registers
===============================================================================

1 Question
===============================================================================

Run route-7 missed setup by 29.5 ps at SS on write buffer macro B's data
pins. Does an early clock on the registers that launch those paths take the
miss away, as the plan's offsets do for the link TX acknowledge registers?

2 What was read first
===============================================================================

On run route-8's tree-stage database (build/lmb/hold.odb, placement
parasitics; route-8 repeats route-7's flow) a first reading was taken with
ideal clocks, by mistake: every path within 80 ps of failing into macro B
started at u_write_buffer.read_step[1], the select of every data bit of
both write buffer macros (898 ps from its clock pin to wd_in[8]); paths
into the three read_step registers had 194 ps of setup slack and the
macros' launch paths (rd_out) more than 350 ps. With propagated clocks
(the table below) the worst path into macro A starts at read_step[1] too,
and macro B's worst (+1.1 ps) at u_write_buffer.queue_older[1][2]. The
trial was chosen on the first reading.

3 Trial
===============================================================================

flow/offsets.tcl got an entry `u_write_buffer.read_step* -40` and the stitch
kept those registers off the chain ends. Route-8's synthesis, floorplan and
placement were copied into a build folder of their own, and `make grt` ran
the stitch, the tree stage and the shift hold stage on 8 threads. The taps
hung the three registers at level 1, 37.4 ps ahead of their leaf.

=======================================  ===================  ===================
Figure (tree stage, SS setup, FF hold)   route-8              trial
=======================================  ===================  ===================
Setup into macro A's inputs              -21.7 ps, 77 pins    -55.3 ps, 248 pins
Setup into macro B's inputs              +1.1 ps              -18.6 ps, 61 pins
Hold into macro B's inputs               +17.6 ps             +15.4 ps
Tree stage: setup TNS                    -491.4 ps            -5,681.7 ps
Global route, before repair              -133.1 / -9.7 ps     -210.5 / -44.3 ps
=======================================  ===================  ===================

The trial was stopped during global route's repair.

4 Finding
===============================================================================

The early clock was spent on hold buffers. In route-8 the tree stage's hold
repair put an HB4xp67 on read_step[1]'s output (119.5 ps at SS, 41.4 ps at
FF) for the hold of u_write_buffer.data_step[1], whose clock arrives 50 ps
after read_step's at FF; the buffer drives the inverter that feeds both
data_step and the select tree, so it lies on every critical path into the
macros. At the same stage that hold path had 54.3 ps of slack with the
buffer in. With read_step 37 ps earlier, the repair put a larger buffer on
read_step[0] (135.7 ps at SS) and both macros' setup got worse.

The hold repair runs with no setup margin (repair_timing -hold without
-setup_margin), so it may take a path's setup slack down to zero at
placement parasitics; these paths' last wires then grow by 30 to 50 ps in
routing. The offset entry was dropped; the next trials change the hold
repair instead (runs/hold-trials.rst).
