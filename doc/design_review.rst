===============================================================================
Leafhopper-LMB design review
===============================================================================

1 Scope
===============================================================================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second time later from the same material.
Each finding below is a failing case worked through the plan. Findings R1 to
R14 come from the first review and S1 to S6 from the second. D1 and D2 were
found later, by a testbench case and by a recount of a margin. T1 is a case
that the fix of S5 left open, worked through the specification in the same
way. The fixes are
part of the specification, and the last column names the test or run that
covers each one. A test that is named here but not yet written or not yet
passing is listed as open in the README.

2 Findings
===============================================================================

The following table lists every finding with its fix and coverage.

=====  ========  ==============================================  ==============================================  ==========================================
Ref    Severity  Failing case                                    Fix                                             Covered by
=====  ========  ==============================================  ==============================================  ==========================================
R1     serious   Write FIFOs loaded before the WR and drained    Fetch requested a fixed lead before the data    bench run writes; depth test at 6, 7, 8
                 at WRLAT plus offset hold each entry too long,  is due, offsets limited to 0 to 4 phases, WR    (tests/run_depths.sh), offsets 0 and 4,
                 one codeword per 11.5 cycles at depth 8         waits when WRLAT is below the lead              WRLAT at both ends
R2     serious   Two WRs at tCCD leave later beats of the        wrdata_en only for beats present, arrival       bench run writes, beat-by-beat check at
                 second write behind, DRAM gets stale data       bound proved in plan 6.2                        each depth
R3     serious   A 128-row queue at 32 bursts of skew            Ring of 36 bursts, read limit of 32 enforced    bench run skew
                 overwrites a paired burst; a dropped burst      at decode, in-order READ_ERROR on dfi reset
                 misaligns all later pairs
R4     serious   Release pauses inside a flit; latency budget    Release one beat ahead of the packer, TX beat   bench figure read_latency_cycles
                 of 16 cycles                                    built from the release register, idle between   (workload), run skew with a slower dfi_clk
                                                                 flits
R5     minor     Binary-to-Gray pointer over 12 codes changes    Cyclic Gray sequence of 2 x depth codes         bench run writes; depth test at 6, 7, 8
                 three bits at the wrap
R6     serious   A corrupted slot field writes another slot      RX stages every flit until CRC and sequence     bench runs slots and link
                                                                 checks pass
R7     serious   Reads in flight across a short reset pair       Reset handshake flushes both sides, read        bench runs reset_core, reset_dfi
                 with the next tag                               drain after the reset
R8     serious   Working copies lost on their own domain's       Reload from the file before leaving reset,      bench runs reset_dfi, reset_cfg,
                 reset; AXI writes during a reset lost           reads return copies, SLVERR during reset        registers
R9     serious   NAK for a content error loops forever           NAK only for CRC or sequence; content errors    bench runs slots and link
                                                                 acked and answered with an error record
R10    minor     Offset change lets a later RD pass an earlier   New offset taken only with the port's delay     bench run registers
                 one                                             line empty
R11    minor     Reset pointer reaches the other side before     Handshake holds each pointer until the other    bench runs reset_core, reset_dfi
                 its flush                                       side has flushed
R12    serious   Late offsets push insertion past 350 ps         Early offsets and a nominal tree near 280 ps,   check-clocks on route-15's routed database:
                                                                 but port 0's RF read clock late (route-16)      398.9 / 347.3 ps, core_clk missed
R13    serious   Rotated replay RAM supply stripes parallel to   Trial showed M6 straps fix the supply but a     run record r13-rotated-ram-trial, then grid
                 M5 get too few vias                             rotated RAM's pins get no router access, so     and ir of the first full run
                                                                 every macro stands upright
R14    minor     Even slots only keep one write buffer macro     Rows alternate macros; pool row alternates      bench run writes
                 busy every cycle
S1     serious   16 WRs at 4-cycle spacing need 80 gearbox       WR held until 6 DFI cycles after the previous   bench run writes
                 cycles for 64 DFI cycles of data; FIFO          WR
                 underruns inside a burst
S2     serious   Alternating three-row slots overflow macro A    Two fixed rows per macro and slot, fifth row    bench run slots
                 (69 rows needed) with 25 slots in use           from a 14-row pool per macro
S3     serious   The host cannot tell when a slot may be         slot_toggle bit per slot in every TX header;    bench run slots
                 refilled; new data overwrites a waiting WR's    data for a slot that is not free is dropped
                                                                 with SLOT_BUSY
S4     serious   Nothing bounds queued commands, so accepted     16 command credits, returned through the        bench run slots
                 commands can be lost during a long spacing      credit field, restored at initialization
S5     serious   After a dfi or core reset, flushed PRE/ACT      Fence after either reset: DRAM commands are     bench runs reset_core, reset_dfi
                 leave the wrong row open for a later WR         rejected until RESTART
S6     serious   cfg reset then dfi reset reloads defaults       After a cfg reset alone the file is restored    bench run reset_cfg
                 into the trained offsets                        from the working copies before AXI opens
D1     serious   A dfi reset cuts the later port's burst after   Release starts a codeword only with all four    bench run reset_dfi: resets at beats 0 to
                 three beats; release had started the codeword   beats of both ports present; read latency 13    3 and between bursts, both port phases,
                 on two, and it goes out as DATA with a stale    cycles against a budget of 14 (plan 6.1)        RESTART and RDs in the first cycle after
                 beat 3                                                                                          the reset
D2     minor     Plan 6.2 put the first pop at WRITE_LEAD + 3    Margin derived again from the RTL's pop at      depth test at 6, 7, 8 with dfi_clk 0.6%
                 after the fetch, where the RTL pops at          WRITE_LEAD + 1, at a stated clock tolerance of  fast and slow, spare-entry check in each
                 WRITE_LEAD + 1, so it claimed depth 6 full at   0.6%: lead 10 holds at most 4 of 6 entries and  write FIFO; a run at lead 12 and depth 6
                 lead 10 and stated no clock tolerance           a beat is present a cycle early; lead stays 10  (6 of 6 entries) is refused
T1     serious   The host sends RESTART and a dfi or core        6-bit reset count, set by the host's INIT and   bench run stale_restart; link model,
                 reset comes before its decode. The RESTART      advanced once by each dfi reset, shown in       fence run (MODEL_BUG=3 gives the
                 ends the fence that the reset set, so the       every flit that starts no record. RESTART       counterexample); sections 3 and 4 for
                 flushed PRE/ACT leave the wrong row open        carries it, and a stale one gets RESTART_STALE  the findings on the change
                 again                                           and leaves the fence up
=====  ========  ==============================================  ==============================================  ==========================================

3 Reading of the T1 change
===============================================================================

Before its RTL was written, the change for T1 (the specification, the fence
run of the link model and the testbench run stale_restart) was read against
the requirements and the plan in an independent reading of the change. The
reading ran the fence run and its MODEL_BUG=3 variant again and found both
results as recorded. It gave two findings to fix before the RTL, four that
should be fixed and four notes. The following table gives each finding and
what was done with it. Sections are those of the interface document unless
the plan is named.

===  ========  ==============================================  ==============================================
No.  Class     Finding                                         Action
===  ========  ==============================================  ==============================================
1    must fix  When the host sends INIT is not defined. A      The host starts an initialization when it
               host INIT still on its way at a second core     receives a block INIT, answers it with exactly
               reset can end that initialization, and a        one INIT, and answers no other for 256 cycles
               second answer can end a third one with a        unless a non-INIT flit has arrived. A round
               count that a RESTART already carries            trip must be under 256 cycles (3.2). Answering
                                                               every block INIT alone was found unsound: the
                                                               block restarts its INIT period at a core
                                                               reset. Bench: stale_restart, double core reset
2    must fix  The order of dfi_reset_event and core_flush     core_flush is high in the cycle of the event,
               is not stated, so a RESTART could be decoded    decode takes no command then, and the event's
               in the event cycle                              fence set wins a tie (plan 2.4, 3.3)
3    should    Two dfi resets in quick succession advance the  A dfi reset advances the count once. Resets
               count once, which the specification does not    that share one flush period share one advance
               say                                             (3.4, plan 2.4). Writing the RTL showed that
                                                               the dfi request rises once per handshake
                                                               round (13 pulses in a 300-cycle reset), which
                                                               could wrap the count, and that the core side
                                                               could leave flush between rounds. The core
                                                               side now stays flushed on the dfi hold level
                                                               and gives one pulse per flush period. Bench:
                                                               stale_restart, two dfi resets in a row
4    should    Cases not tested: a RESTART waiting in the      Added to stale_restart: power-on INIT value 62,
               command queue behind rejected commands while    the wrap from 63 to 0, RESTART while not
               decode is stalled, RESTART while not fenced,    fenced with both counts, host flits with
               the wrap from 63 to 0, a power-on INIT other    nonzero bits [32:24], and an INIT after link-up
               than 0, nonzero [32:27] in host flits, an INIT  with another count. A RESTART behind a full
               after link-up with another count                record queue is not tested
5    should    The fence run allows a core reset only while    Not done. The model document (section 5) states
               the host knows the latest dfi reset and has no  what the fence run leaves out
               liveness property; the core-only run is manual
6    should    "Sets up the bank state and sends RESTART"      RESTART first, with the newest count, then the
               reads as PRE/ACT first, which the fence         setup commands. The RESTART_STALE id is for
               rejects                                         information only (3.4)
7    note      INIT flits, the headers that carry no count,    Block INIT flits carry zero in [32:27]. The
               host flits that break the field rules and the   block ignores [32:24] of a host flit without
               first flit after initialization are not         rec_start, INIT aside. The first flit after
               covered                                         initialization carries the INIT value plus any
                                                               dfi reset seen since (2.1, 3.2, 3.4)
8    note      rx_link_up also goes to the command path;       Unit table corrected (plan 3.8). The count is
               STATUS could show the count                     not added to STATUS
9    note      64 dfi resets fit into one REPLAY_TIMEOUT       Stated, and the risk accepted (3.4)
10   note      A dfi reset between the end of initialization   The comment is corrected. No run reaches the
               and the host's link-up would be counted by the  window, and the model is left as it is
               block and not by the testbench model; a wrong
               bit range in a testbench comment
===  ========  ==============================================  ==============================================

4 RESTART during a dfi reset
===============================================================================

The stale_restart run ends with one dfi reset of every length from 4 to 123
DFI cycles, with the link up and no other traffic. The pin falls 0.3 of a DFI
cycle after a dfi_clk edge, and dfi_clk runs 0.6% slower than core_clk in
this run, so the fall moves against core_clk from one reset to the next. The
120 falls cover every tenth of a core cycle. At a random DFI cycle while the
pin is low the host sends RESTART with the newest reset count it has
received. Until a header has shown the fence that is the old count, and the
host then sends RESTART again with the new count. A RD follows the end of the
fence. Each reset is checked against sections 1.1 and 3.4 of the interface:

- Every header that carries a count shows the old count up to the first
  fenced header and the new one from there on, so the count advances exactly
  once.
- Every header from core_clk edge 7 after the fourth dfi_clk edge of the
  reset shows the fence until the RESTART with the new count ends it, an idle
  link shows it on edge 8, and no header shows it again once it has cleared.
- A RESTART with the old count leaves the fence up, and draws RESTART_STALE
  with the new count when its first beat reaches the block on edge 7 or
  later. An earlier one may be decoded before the core side has seen the
  reset, so it may also do nothing.
- The RESTART with the new count clears the fence in the first header on
  core_clk edge 23 to 25 after the dfi_clk edge on which the reset ends.
  The interface gives this bound for a RESTART that waits for the reset
  handshake. Every such RESTART here waits, because the host sends it as soon
  as the fenced header has arrived, and its first beat reached the block on
  edge 10 after the reset ended at the latest.
- The RD returns DATA with the reference data.

The following table gives the results for seed 1. The two bad inputs were
built as scratch copies and are not kept. The bridge of commit ac749bc also
gives a dfi_reset_event at power-on, so the whole run already fails there. It
was therefore run in a scratch copy of the testbench that runs power-on and
this case alone, with a longer watchdog because every failed length waits out
its time-outs.

=====================================  =============  ===============  ================
Reset bridge                           RESTART with   RESTART_STALE    Lengths failed
                                       old / new
=====================================  =============  ===============  ================
Current RTL                            35 / 85        35 (8 required)  0 of 120
Current RTL, dfi hold term taken out   35 / 85        49               36 of 120
of core_flush
Commit ac749bc                         104 / 16       167              118 of 120
=====================================  =============  ===============  ================

On the current RTL every fence showed on edge 8 and cleared on edge 24 (112
resets) or 25 (8). Without the hold term the core side is no longer kept in
flush between two rounds of the handshake, and the lengths fail in groups of
three or four every 10 DFI cycles (16 to 19, 26 to 28 and so on to 115 to
118), where a second event advances the count:

.. code-block:: text

   BENCH FAIL t=4535.500 ns: block flit shows reset count 19, expected 18 (last seen 18)
   BENCH FAIL t=11124.500 ns: RESTART in a dfi reset of 16 cycles: flit at core cycle 4533 shows reset count 19, 18 expected (17 before the reset, one advance)

The bridge of commit ac749bc gives an event for every rise of the dfi
request, which rises again in every round of the handshake, and only the
resets of 4 and 5 cycles pass:

.. code-block:: text

   BENCH FAIL t=1499.500 ns: RESTART in a dfi reset of 6 cycles: flit at core cycle 861 shows reset count 5, 4 expected (3 before the reset, one advance)
