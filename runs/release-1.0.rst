===============================================================================
Release 1.0: the build of run route-15
===============================================================================

1 Build
===============================================================================

Release 1.0 is the build of run route-15 (run record route-15): commit
`fad8116` cloned beside the project's own checkout into an empty build
folder and run with

.. code-block:: text

   make signoff NUM=8 SIGNOFF_ARGS=--record
   make views NUM=8
   make check-views NUM=8
   signoff run signoff/lmb.toml --release --out build/signoff-release -j 7

The tag `v1.0` is on the commit that adds this record, the hand-off
documents generated from the build and the README's release section. It
has the RTL, constraints and flow of `fad8116`, so `make signoff` alone
rebuilds the release from it. The block is not signed off. CI on a clean
clone of the tagged commit `2d2d71b`, with an empty HOME, ended `ci: 13
passed, 0 failed` in 24 minutes.

2 Verdicts
===============================================================================

`make signoff` ran sign-off with route-14's pending list and ended as
follows (every group line is in run record route-15, section 3).

.. code-block:: text

   SIGNOFF FAIL lmb (not signed off): 23 passed; failed: routing, drc, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Four of the five failed groups failed only on pending rows under which
nothing failed any more (slew, shift hold, and the M3 spacing in the deck
and the routing check). signoff/pending was rewritten for route-15 before
the release run, which then judged the same build with the release bars:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 25 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 36 s
   PASS  placement    4 of 4 items passed, 43 s
   PASS  crossings    6 of 6 items passed, 78 s
   PASS  grid         7 of 7 items passed, 83 s
   PASS  design       14 of 14 items passed, 84 s
   PASS  bench        18 of 18 items passed, 148 s
   PASS  coverage     3 of 3 items passed, 192 s
   PASS  lvs          7 of 7 items passed, 266 s
   PASS  equiv        6 of 6 items passed, 277 s
   PASS  parasitics   3 of 3 items passed, 400 s
   PASS  electrical   13 of 13 items passed, 400 s
   FAIL  slack        35 of 36 items passed, 401 s
           fail setup/func/SS: -0.033467 ns (at least 0), u_link_rx.peer_ack_seq[1]$_DFFE_PP_/QN to u_read_align.g_port_rf[0].g_rf[0].u_rf.u_macro/ren_in; 3 of 29673 endpoints miss, by 0.09785 ns in all [open: ...]
   PASS  corners      11 of 11 items passed, 401 s
   PASS  power        6 of 6 items passed, 481 s
   PASS  macros       15 of 15 items passed, 582 s
   PASS  ir           2 of 2 items passed, 728 s
   PASS  gatesim      24 of 24 items passed, 753 s
   PASS  routing      6 of 6 items passed, 984 s
   PASS  constrained  19 of 19 items passed, 1020 s
   FAIL  clocks       14 of 16 items passed, 1020 s
           fail slew/func/TT: 147.25 ps (at most 60), u_link_tx.next_seq_q[5]$_SDFFE_PP0P_/CLK; 18 of 13973 pins over [open: ...]
           fail slew/shift/TT: 147.25 ps (at most 60), u_link_tx.next_seq_q[5]$_SDFFE_PP0P_/CLK; 18 of 13973 pins over [open: ...]
   PASS  exceptions   3 of 3 items passed, 1020 s
   PASS  sdc          23 of 23 items passed, 1021 s
   PASS  drc          3 of 3 items passed, 1095 s
   PASS  mutants      2 of 2 items passed, 1148 s
   PASS  rtl          7 of 7 items passed, 1228 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL lmb (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults

The release run failed only on the two items that signoff/pending lists
(func setup at SS and clock slew at TT, each line's bracket giving the
pending row, shortened here). Every other group passed, the DRC and routing
groups among them, and the record group found the run's figures within 2%
of runs/signoff.csv. The own clock check, outside sign-off, still misses
core_clk's insertion delay and the two early offsets (run record route-15,
section 5).

3 Hand-off
===============================================================================

`make views` wrote the nine views (GDS, LEF, the netlist with and without
supplies, SPEF, Liberty at SS and FF, SDC for func and shift), and `make
check-views` ran 27 checks on them with no failure. `make handoff-docs
RUN=route-15` then wrote the offset table, the hold buffer report and the
generated blocks of the integration datasheet from the build's final
database. The datasheet's known limits (its section 9) are the rows of
signoff/pending.

4 Open items at release
===============================================================================

The following table gives the items that the release carries, each with its
figure from route-15.

===============================  ============================================  ======
Item                             Figure                                        Limit
===============================  ============================================  ======
Func setup at SS                 -33.5 ps on 3 endpoints (port 0 RF ren_in)    0 ps
Clock slew at TT                 147.2 ps on 18 register clock pins            60 ps
Insertion delay, core_clk, SS    398.9 ps (latest u_link_tx.beat_q[75])        350 ps
Early offsets from target        50.8 and 50.5 ps (next_seq_q, acked_seq_q)    30 ps
===============================  ============================================  ======
