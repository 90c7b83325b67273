===============================================================================
Scan bands: chains that start and end at the west edge
===============================================================================

1 Cause
===============================================================================

Run route-13 missed func setup at SS by 7.2 ps on scan_in[13] into chain
13's first flop, u_read_align.g_capture[1].in_data_q[60]/SI, 338 um east of
its port. The stitch walked each clock group in columns across the block
and cut the walk into 16 equal chains, so each chain was a slab somewhere
along the strip, and chain k took scan_in[k] and scan_out[k] in index order.
All scan ports sit on the west edge.

Distance was only part of it. scan_in is budgeted on core_clk, and a chain
that starts on a dfi_clk flop gets only the core to dfi crossing bound of
1,000 ps without clock latency. That bound loses the 400 ps input delay, the
clock's mean arrival (about 367 ps) and the hold cell of about 107 ps that
the shift-mode repair puts behind each scan_in, which leaves about 40 ps for
the wire. A first version of the bands below had three chains headed by
dfi_clk flops, and one of them missed by 8.6 ps at 134 um.

2 Fix
===============================================================================

Each chain is now a U in a horizontal band of one clock tree: it runs east
through the lower half of its band and back west through the upper half, so
both ends lie near the west edge. Every chain starts on core_clk flops. Each
of the four dfi_clk bands is entered from a short run of core_clk flops
beside its head, behind a lockup latch, and cfg_clk's 133 flops sit at the
east turn of one core_clk chain between two lockup latches. The chains take
their port pairs in order of height. The chains stay balanced within one
flop (871 or 872).

Two changes to the reorder by clock leaf after the tree came with it. The
reorder no longer deletes the buffers that repair put on a stitched step,
because deleting them crashed the tree stage's repair_design (signal 11)
with the new chains every time; such a step now stays and splits its run.
And the leaves of a run are visited in the order that the run first reaches
them, since taking the nearest leaf next left a step of about 350 um back to
the last flop of every U.

3 Figures
===============================================================================

Both stitches ran on the route-13 netlist's placement, through the tree and
hold stages. The old stitch gave route-13's tree and hold figures exactly.
The scan port slacks come from an OpenSTA session on the hold stage's
database with placement parasitics and the func SDC.

===============================================  ====================  ====================
Figure                                           Old stitch            Bands
===============================================  ====================  ====================
Lockup latches                                   2                     6
Longest port wire (Manhattan)                    375.6 um              179.3 um
SI steps after the reorder, total and longest    41,794 / 126.1 um     47,580 / 169.8 um
Steps between clock leaves after the reorder     1,433                 2,160
Tree stage hold buffers                          6,603                 6,874
Tree stage setup and hold WNS                    -79.7 / +13.1 ps      -67.7 / +12.7 ps
Hold stage buffers                               527                   469
Worst scan_in setup, func, SS                    -81.2 ps              +175.3 ps
Worst scan_out setup, func, SS                   +126.2 ps             +295.8 ps
Worst scan port hold, func, FF                   +27.3 ps              +26.4 ps
===============================================  ====================  ====================

`make check-stitch-fails` still names the four faults. The bands cost four
lockup latches, about 270 tree-stage hold buffers and longer SI wire. The
chain heads and tails now sit closer together: at placement parasitics their
skew is 26.4 ps on core_clk (16.7 before) and 7.9 ps on dfi_clk (21.1),
against 80 ps. Their distance from the clock's mean was not measured in
this trial; run route-14 is the first full run with the bands.
