===============================================================================
Model check of the link protocol and replay pipeline
===============================================================================

1 Runs
===============================================================================

The models were checked with rumur 2025.02.02 (Debian package rumur), the
generated C compiled by gcc 12.4 with -O2 -mcx16, three verifier threads and
deadlock detection off (progress is checked by the liveness property). The
commands were the following, from the project root:

.. code-block:: sh

   make -f model/model.mk model
   make -f model/model.mk model MODEL_BUG=1
   make -f model/model.mk model MODEL_BUG=2

The ratio run used a copy of link.m with SEQ_SPACE 4, generated, compiled and
run by hand in build/model/ with the same options.

2 Results
===============================================================================

``make model`` printed the following lines and ended with ``model: PASS``:

.. code-block:: text

   model: checking link
   Status:
           No error found.
   State Space Explored:
           469632 states, 3981886 rules fired in 26s.
   model: checking replay
   Status:
           No error found.
   State Space Explored:
           94613 states, 852573 rules fired in 19s.
   model: PASS

Both verifiers also reported ``trying to prove remaining liveness
constraints...`` and finished it. The make command took 50 s of wall time,
most of it in the two verifiers.

The following table gives every run.

=====================================  ========  ==========  ===========  =====  ==========================================
Run                                    Model     States      Rules fired  Time   Tool result
=====================================  ========  ==========  ===========  =====  ==========================================
default                                link.m    469,632     3,981,886    26 s   No error found
default                                replay.m  94,613      852,573      19 s   No error found
SEQ_SPACE 4 (ratio 2)                  link.m    469,632     3,981,886    27 s   No error found
MODEL_BUG=1 (SEQ_SPACE 2)              link.m    54 to 472   71 to 922    0 s    Assertion failed: flit ahead taken for a
                                                                                 duplicate
MODEL_BUG=1 (replay from ack_seq)      replay.m  153 to 249  276 to 480   0 s    Assertion failed: replay reads a free row
MODEL_BUG=2 (no ack for a duplicate)   link.m    218,948     1,866,680    13 s   liveness property "all flits acknowledged"
                                                                                 violated
MODEL_BUG=2 (no ack for a duplicate)   replay.m  39,997      343,803      8 s    liveness property "all flits acknowledged"
                                                                                 violated
=====================================  ========  ==========  ===========  =====  ==========================================

The MODEL_BUG=1 runs were made three times. They stop at the first error,
so their counts depend on the timing of the three threads, and the same
assertion fired every time. Each failing run printed ``1 error(s) found.`` and
its trace, which the make
fragment keeps in build/model/NAME.summary, and make exited non-zero.

3 Finding
===============================================================================

The MODEL_BUG=2 runs follow the receiver rule exactly as the interface states
it, and both fail. A receiver that discards a duplicate sends nothing, so when
the last flit that carries an ack is lost and the receiving side has nothing
else to send, the sender's timeout replays draw no answer. The default models
use the fix (a duplicate owes an ack, sent in a CTRL flit if nothing
else is waiting) and pass. The interface is unchanged. The fix and the
scenario are described in the link model document (section 3).

4 Sizing runs
===============================================================================

Two larger link.m configurations were tried and dropped because they break
the five-minute limit.

========================================  ==================================================================
Configuration                             Outcome
========================================  ==================================================================
three flits on the wire each way          96 million states explored after 600 s, not finished (before the
                                          sequence rotation was added)
two flits each way, with rotation         not finished after 300 s
two from the host, one from the block     3.1 million states explored in 56 s, stopped in the liveness
                                          check with 2.9 million states unproved
========================================  ==================================================================

5 Verdict
===============================================================================

With the duplicate ack, the link protocol and the replay select pipeline have
no error at the checked sizes. Row ownership, order, data and progress hold.
A sequence space of twice the window is enough, so the chosen 256 for a
window of 64 has a margin of two. As the interface is written, the link can
stall on a lost ack, and the interface needs the duplicate ack rule before the
link RTL is written. Not checked: link initialization, resets, credits,
fence, records, header insertion, CRC and counters, and two flits of one
direction on the wire at once in the message model.

6 Fence layer and reset count
===============================================================================

Review case T1 is a RESTART that the host sends before a dfi or core reset
and that the block decodes after it, so that it ends the fence the reset set.
link.m got a fence layer (FENCE_LAYER), run by ``make model`` as a third run
named fence at the smallest link (SEQ_SPACE 2, WINDOW 1, one flit each way)
with a 1-bit reset count. The link and replay runs are unchanged and gave the
same counts as before. ``make model`` printed the following for the new run
and ended with ``model: PASS`` after 1 min 31 s of wall time:

.. code-block:: text

   model: checking fence
   Status:
           No error found.
   State Space Explored:
           505468 states, 4312790 rules fired in 31s.

Before the epochs were turned with the sequence numbers, the same run
explored 2,021,872 states in 88 s. ``make model MODEL_BUG=3`` runs the fence
as it stood before the count (any RESTART ends it) and failed at once:

.. code-block:: text

   model: checking fence
   Status:
           1 error(s) found.
   State Space Explored:
           129 states, 215 rules fired in 0s.
   model: fence failed, trace in build/model/fence.summary
   model: FAIL fence

The trace ends in ``invariant "fence ended only by a current RESTART"
failed`` after three rules: ``host sends RESTART`` (count 0), ``dfi reset``
and ``deliver, s: 0``, after which the fence is down with the RESTART's ghost
one reset behind the block. Three runs of the variant stopped at 101, 129 and
773 states, each on this invariant.

The core reset was checked alone in a copy of the fence run whose dfi reset
rule is disabled. The following table gives the fence runs.

======================================  ==========  ===========  =====  ==========================================
Run                                     States      Rules fired  Time   Tool result
======================================  ==========  ===========  =====  ==========================================
make model, fence                       505,468     4,312,790    31 s   No error found
MODEL_BUG=3                             101 to 773  144 to       0 s    invariant "fence ended only by a current
                                                    1,816               RESTART" failed (dfi reset)
Core resets only                        325,896     2,734,949    17 s   No error found
Core resets only, COUNT_CHECK false     660         1,457        0 s    the same invariant failed: host sends
                                                                        RESTART, core reset (keep), host resends
                                                                        RESTART, deliver
======================================  ==========  ===========  =====  ==========================================

With the reset count, the fence is ended only by a RESTART sent after the
host saw the latest reset, for dfi and core resets, at the checked size. Not
checked: more than one reset between a RESTART's send and its decode (the
model allows one, which a 1-bit count covers), the INIT exchange and the
reset handshake as separate steps, the RESTART_STALE record, and a larger
link. The two counterexamples are the two cases of the bench run
stale_restart.
