===============================================================================
Trials 16: early register buffers and a late RF read clock, judged at the tree
===============================================================================

1 Causes read on route-15
===============================================================================

Route-15 left two misses that come from the clock taps (run record
route-15, section 3).

- Func setup, -33.5 ps at SS, from link RX's peer_ack_seq[1] into the read
  enables of port 0's queue RFs. The launch clock arrived at 397.2 ps and
  the RFs' read clock at 312.5 ps. Each read clock has its own buffer, hung
  one level above the leaf nearest the RF, and settled on a target equal to
  that leaf's arrival.
- Clock slew, 147.2 ps at TT on the 16 registers with an early offset
  (next_seq_q and acked_seq_q), which hang straight on one level-2 net of
  tap 5's register tree.

2 Trials
===============================================================================

All three trials start from one stitched database, built by `make cts NUM=4`
from commit `8440ed0` (route-15's RTL and floorplan), and run the tree stage
alone at 4 threads. The figures are the tree stage's own report and a timing
session on its database (SS, placement parasitics, clock wires on M5).

- Base: the flow of route-15.
- Trial 16-a: each early register gets a BUFx4f clock buffer of its own,
  chosen and settled like a macro's.
- Trial 16-b: trial 16-a, and port 0's queue RF read clocks scheduled
  +40 ps, which hangs their buffers on the leaf itself.

The following table gives the results.

==========================================  ===========  ===========  ===========
Figure                                      Base         16-a         16-b
==========================================  ===========  ===========  ===========
Early registers after the settle (ps)       276.5 (tap)  300.0-302.2  300.0-302.2
Port 0 RF read clocks after the settle      335.8-344.0  as base      371.2-377.3
Setup WNS, tree stage (ps)                  +4.0         -43.4        -14.8
Setup TNS, tree stage (ps)                  0.0          -123.6       -40.7
Worst end                                   RF ren_in    RF ren_in    RF ren_in
Out of port 0's RFs, setup (ps)             +233.3       not read     +201.5
Into port 0's RFs, core_clk hold (ps)       +102.4       not read     +100.2
==========================================  ===========  ===========  ===========

A buffer on each early register fixes the slew by construction, but the
buffer's stage puts the registers 25 ps later even from the highest
ancestor of their leaf, and the release path pays it in full. The late read
clock gains about 28 ps on the same path and costs the paths out of the RFs
and the read-side hold far less than their slack.

3 Outcome
===============================================================================

The late read clock is kept (flow/offsets.tcl), and the early register
buffers are not: with them the path would start worse than route-15 did.
The clock slew on the early registers' net therefore stays a listed miss.
Neither change was taken through global route in a trial of its own. Run
route-16 is the first to carry the late read clock to sign-off.
