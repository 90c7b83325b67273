===============================================================================
Leafhopper-LMB link models
===============================================================================

1 Models
===============================================================================

The link protocol of "Leafhopper-LMB interface" (section 3.1) and the replay
select pipeline of "Leafhopper-LMB specification" (section 3.6) are checked
by two Murphi models, run by ``make model`` with rumur. Both use scaled-down
sequence spaces and windows, keep the divisibility that maps a flit to its
replay rows (row ``seq mod W``), and carry in every flit a ghost copy of its
true sequence number modulo twice the sequence space, so a stale flit taken
for a new one is caught at once.

Every rule ends by turning the sequence numbers of each direction so that the
oldest unacknowledged flit is 0. All arithmetic in the protocol is modular, so
this is a symmetry, and sequence wrap is covered by every state without long
runs. It also makes the state count independent of the sequence space once it
is at least twice the window.

1.1 Message model (model/link.m)
-------------------------------------------------------------------------------

Host and block each contain a go-back-N sender and receiver. Acks and NAKs
ride in the header of every flit of the other direction, sequenced or CTRL.
Each direction is a channel that can deliver, corrupt (the receiver sees a
CRC error), lose or duplicate the flit at its head. The replay timer may
expire at any time while flits are unacknowledged, because REPLAY_TIMEOUT is a
register. A global rule stops both sources for good, so progress is also
checked with no new traffic.

The model checks the following. A message that a state does not expect is an
error.

===============================  ==============================================================
Check                            Failure it catches
===============================  ==============================================================
accept order                     a flit accepted that is not the next one in true sequence order
receiver classification          a flit ahead taken for a duplicate, or a duplicate for a flit
                                 ahead, or any flit outside the window in flight
ack range                        an ack_seq that names no unacknowledged flit and is not a repeat
row ownership                    a new flit written to a row that an unacknowledged flit or a
                                 pending replay still owns
replay read                      a replay that reads a free row or the row of another flit
acknowledged implies accepted    the sender frees a flit the receiver has not taken
progress (liveness)              a reachable state from which no state with every flit of both
                                 directions acknowledged can be reached
===============================  ==============================================================

1.2 Pipeline model (model/replay.m)
-------------------------------------------------------------------------------

One rule is one core_clk edge of the block's TX. The select stage finishes
the current flit beat by beat, and at a flit boundary starts, in this order,
a requested replay, the next flit of a replay in progress, a new flit (only
while fewer than W are unacknowledged) or a CTRL flit. A new flit's beats are
written to the replay RAM at select, one beat a cycle. A replayed beat is read
at select and appears one cycle later, the latency the packer register matches
for new flits. Both go through the output register to the host, which checks
framing (no gap inside a flit, beats in order), CRC as chosen by the model,
and sequence. The host's ack_seq and nak return through a queue of two headers
to the peer_ack inputs, each header delivered good, dropped as a bad flit, or
held.

The model keeps these tables: the replay RAM (W rows of 4 beats, each beat
holding its sequence number, data and beat number), next-seq, oldest
unacknowledged, the unacknowledged count, the replay request and its RAM
address (replay_from), and the replay pointer. A good header with nak set
writes replay_from in the edge that samples it, so the RAM address is ready in
the next cycle. The window check uses the registered unacknowledged count and
sees no bypass of an ack sampled in the same edge. A timeout sets replay_from
to the oldest unacknowledged flit and, like a NAK, waits for the next flit
boundary.

The checks are those of the message model, applied per beat, plus framing at
the output.

1.3 Fence layer (model/link.m, fence run)
-------------------------------------------------------------------------------

With FENCE_LAYER set, link.m also carries the fence of "Leafhopper-LMB
interface" (section 3.4) above the go-back-N link. A new host flit carries a
command, RESTART or none, and keeps it in its replay row, so a replay
delivers the same RESTART again. The block decodes a RESTART when it accepts
the flit. Every block flit, sequenced or CTRL, carries the fence bit and the
reset count of the cycle it is sent in, and the host takes both from every
good block flit. A sequenced block flit stands for a whole RDATA group, whose
last flit carries the count. The host sends RESTART with the newest count it has seen,
once for each count, while it sees the fence.

Two resets can fire at any time while the sources run:

* A dfi reset advances the count, sets the fence and makes the block owe a
  flit.
* A core reset is taken as one step of link initialization: both directions
  return to their start, flits in flight are lost, and the block's count
  becomes the host's INIT value, one more than the last count the host saw.
  With ``keep`` the host sends an unacknowledged RESTART again after it.

Every RESTART carries a ghost copy of the number of resets, modulo twice the
count space, that the host knew of when it sent it, and the block keeps the
true number. The invariant "fence ended only by a current RESTART" fails when
the fence is down and the RESTART that ended it was sent before the latest
reset. COUNT_CHECK false lets any RESTART end the fence, as the interface
stood before the count. The resets are turned like the sequence numbers, so
that the block's number is 0 in every state.

1.4 Sizes
-------------------------------------------------------------------------------

The following table gives the sizes of the models as checked.

===========================  ==========  ==========  ==========  ==================================
Size                         link.m      replay.m    fence run   Full block
===========================  ==========  ==========  ==========  ==================================
Sequence space               8           16          2           256
Window                       2           4           1           64
Beats a flit                 1           4           1           4
Flits on the wire            1 each way  pipeline    1 each way  any
Headers on the return path   1           2           1           any
Reset count space                                    2           64
Resets between a RESTART's                           1           63
send and decode
===========================  ==========  ==========  ==========  ==================================

The fence run allows a reset only while the host and every RESTART it can
still deliver know the latest reset, so that one reset at most lies between a
RESTART's send and its decode. A count of one bit tells exactly that case
apart. The block's 6-bit count covers 63.

2 Results
===============================================================================

The following table gives the results of ``make model`` (rumur 2025.02.02,
three threads) and of the variants. The variants are selected by
``make model MODEL_BUG=1`` (sequence space equal to the window in link.m,
replay from ack_seq in replay.m), ``make model MODEL_BUG=2`` (the receiver
rule as the interface first stated it) and ``make model MODEL_BUG=3`` (the fence run
with COUNT_CHECK false). The ratio runs change SEQ_SPACE in a copy of
link.m under build/model/, and the core reset runs take the dfi reset rule
out of a copy of the fence run.

=====================================  ========  ==========  ===========  =====  ===========================
Run                                    Model     States      Rules fired  Time   Result
=====================================  ========  ==========  ===========  =====  ===========================
make model                             link.m    469,632     3,981,886    26 s   no error
make model                             replay.m  94,613      852,573      19 s   no error
SEQ_SPACE 4 (ratio 2)                  link.m    469,632     3,981,886    27 s   no error
MODEL_BUG=1, SEQ_SPACE 2 (ratio 1)     link.m    54 to 472   71 to 922    0 s    flit ahead taken for a
                                                                                 duplicate
MODEL_BUG=1, replay from ack_seq       replay.m  153 to 249  276 to 480   0 s    replay reads a free row
MODEL_BUG=2, no ack for a duplicate    link.m    218,948     1,866,680    13 s   liveness violated
MODEL_BUG=2, no ack for a duplicate    replay.m  39,997      343,803      8 s    liveness violated
make model, fence run                  link.m    505,468     4,312,790    31 s   no error
MODEL_BUG=3, any RESTART ends fence    link.m    101 to 773  144 to       0 s    fence ended by a RESTART
                                                             1,816               sent before a dfi reset
Core resets only                       link.m    325,896     2,734,949    17 s   no error
Core resets only, COUNT_CHECK false    link.m    660         1,457        0 s    fence ended by a RESTART
                                                                                 sent before a core reset
=====================================  ========  ==========  ===========  =====  ===========================

A sequence space of twice the window passes. Section 4 of the specification
derives the need from the window in flight (up to W behind and W - 1 ahead of
the expected number), which fits exactly in 2W numbers, so the chosen 256 is
twice what the protocol needs. At a ratio of 1 the receiver can no longer tell
a flit ahead from a duplicate, and a stale flit would be accepted.

3 Protocol problem: a lost ack is never repeated
===============================================================================

As the interface first stated it, a receiver discarded a duplicate silently
and sent a CTRL flit only when its ack_seq had advanced, a NAK was owed, or
fence, credit or slot_toggle had changed. If the last flit that carries an ack is lost, and the
receiving side has nothing else to send, the sender's timeout replays only
draw more silent discards. The sender replays every REPLAY_TIMEOUT cycles for
as long as the link stays quiet, and a sender whose window is full stops for
good. Both models find this as a liveness violation (MODEL_BUG=2).

The scenario in host-to-block terms, with W = 2 in link.m, is the following:

1. The host sends seq 0 and seq 1. The block accepts both.
2. The block's CTRL flit with ack_seq = 1 is corrupted on the way to the host.
3. The host's window is full. Its timer expires and it replays seq 0 and 1.
4. The block discards both as duplicates, sends no NAK and, since its ack_seq
   has not advanced, no CTRL flit.
5. Steps 3 and 4 repeat without end.

The fix, which both models use by default (DUPLICATE_ACK) and which the
interface now states (section 3.1), is that a
receiver that discards a duplicate owes an ack. The block then sends its
ack_seq in the next flit it sends, as a CTRL flit if no sequenced flit is
waiting. One CTRL flit answers any number of duplicates received before it
leaves. With this rule both models pass.

4 Decisions
===============================================================================

The models take the following decisions where the interface is silent or
unclear. Each is now stated in the interface (section 3.1).

======================================  =========================================================
Case                                    Decision in the models
======================================  =========================================================
Seq 2 to 64 behind the expected one     A duplicate, discarded without a NAK (interface,
                                        section 3.1)                                       
Duplicate received                      Owes an ack (section 3)
NAK with no flit unacknowledged         No replay. A corrupted CTRL flit draws such a NAK.
Ack during a replay                     The replay still runs to the newest flit. A flit acked
                                        while it is being replayed is sent to its end. No new
                                        flit is started while a replay is requested or running,
                                        so the rows read are never rewritten.
Timeout                                 Takes effect at the next flit boundary, like a NAK. A
                                        NAK later in the same wait replaces it.
Ack in the edge of a window check       Not bypassed. The check uses the registered count.
======================================  =========================================================

The fence run at the smallest size finds the fault of review case T1 in
three steps, and the reset count removes it. In the MODEL_BUG=3 trace the
host sends RESTART with count 0, a dfi reset advances the block's count and
sets the fence, and the block then accepts the flit and ends the fence. With
core resets alone the trace is the host's RESTART, a core reset that keeps
it, the RESTART sent again after initialization, and its decode.

5 What is left out
===============================================================================

Neither model contains the INIT exchange itself, credits, slot_toggle,
records and groups, header field insertion or the CRC itself. The fence run
takes initialization as one step and answers a stale RESTART with nothing, so
the RESTART_STALE record is left to the testbench, and it runs only at the
smallest link. The wait of a RESTART for the reset handshake is not
modelled: a reset is one step, so a RESTART is decoded either before or after
it. Because initialization is one step, the fence run cannot show a host INIT
that is still on its way when a second core reset comes. The host's INIT rule
of the interface (section 3.2) rests on the argument given there and on the
testbench, not on the model. The fence run also allows a core reset only
while the host knows the latest dfi reset, and it checks no liveness property
of the fence. The
counter values (SEQ_ERRORS, ACK_IGNORED and the others) are not checked, and an
ignored ack is an error in the models because it cannot occur on an in-order
link. In link.m one flit of each direction can be on the wire at a time. With
two each way the exploration did not finish in five minutes, and with two from
the host and one from the block it explored 3.1 million states in 56 s and was
stopped in the liveness check with 2.9 million states still unproved. Behaviour
that needs two flits of one direction in flight at once is therefore covered
only where it can be reordered into a one-flit trace. In replay.m the block-to-
host path corrupts flits but never drops beats, since the PHY cannot, and the
block's own receive direction is not modelled.

6 Testbench cases
===============================================================================

Each counterexample gives one testbench case at the block's ports, at full
size. The following table lists them.

====  ==========================================================================  ========================================
Case  Stimulus                                                                    Expected
====  ==========================================================================  ========================================
L1    After initialization the host sends WDATA phase A and B for slot 0 as seq   After the replayed flits the block sends
      0 and 1. The host model discards the block's next flit (CTRL, ack_seq 1)    a CTRL flit with ack_seq 1 and nak 0
      as corrupted, waits REPLAY_TIMEOUT and replays seq 0 and 1.                 (duplicate rule). SEQ_ERRORS and
                                                                                  CRC_ERRORS stay 0.
L2    The host sends seq 0 to 63 with seq 0 corrupted, then replays 0 to 63       One NAK with ack_seq 255, all 64 flits
      after the NAK. It then sends seq 0 again (64 behind the expected seq 64)    accepted once in order. Seq 0 is
      and then seq 127 (63 ahead).                                                discarded without a NAK, seq 127 draws
                                                                                  one NAK with ack_seq 63.
R1    After initialization two RD commands make the block send RDATA seq 0 and    The block finishes its current flit, then
      1. The host model discards seq 0 as corrupted and sends a CTRL flit with    sends seq 0 and 1 again with the same
      nak 1 and ack_seq 255 while seq 1 is being sent.                            payload. No flit with seq 255 is sent.
R2    As R1 after at least 256 sequenced flits, so the NAK's ack_seq is k and     The replay starts at seq k + 1 and reads
      row 4 ((k + 1) mod 64) was written by an earlier flit too.                  that flit's own rows.
T1    While fenced, the host sends RESTART with the count it has seen, and the    RESTART_STALE with the new count, the
      link loses the flit. A dfi reset follows, then the host's replay            fence stays up and a DRAM command gets
      delivers the RESTART (bench run stale_restart, first case).                 COMMAND_REJECTED. A RESTART with the new
                                                                                  count ends the fence.
T1    As above, but a core reset follows. After initialization the host sends     The same, with the count named by the
      the lost RESTART again with its old count (second case).                    host's INIT
====  ==========================================================================  ========================================
