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
