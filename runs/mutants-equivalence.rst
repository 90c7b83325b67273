===============================================================================
Mutant survivors: tests and equivalence checks
===============================================================================

1 Runs
===============================================================================

``signoff run signoff/lmb.toml --only mutants`` on commit ac749bc caught 27
of 30 mutants over all modules and 19 of 20 in control logic. The four
survivors, in the tool's words:

.. code-block:: text

   survivor 9 (all): rtl/lmb_reset_bridge.sv:80: u_reset_bridge.dfi_req_seen_q inverted
   survivor 22 (all): bit 5 of a constant inverted in 'memwr_v2', in the logic of u_write_buffer.pool_free (Yosys's $memwr_v2, pin DATA, bit 5 of 14)
   survivor 28 (all): rtl/lmb_regs.sv:487: '!read_wait_q' stuck at 1, in the logic of u_regs.dfi_read_req_q
   survivor 104 (control): rtl/lmb_cmd_path.sv:614: u_cmd_path.since_fetch_q[1] stuck at 1 (Yosys's $dff, pin Q, bit 1 of 10)

The same command (``-j 4``) on commit 330cda7, with the bench changes of
sections 2 and 3, gave:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 161 s
           note: survivor 22 (all): bit 5 of a constant inverted in 'memwr_v2', in the logic of u_write_buffer.pool_free (Yosys's $memwr_v2, pin DATA, bit 5 of 14)
           note: survivor 28 (all): rtl/lmb_regs.sv:487: '!read_wait_q' stuck at 1, in the logic of u_regs.dfi_read_req_q

``signoff run signoff/lmb.toml -j 4 --only design,bench,coverage`` on commit
372fd4b passed with the new checks:

.. code-block:: text

   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        17 of 17 items passed, 72 s
   PASS  coverage     3 of 3 items passed, 74 s

The following table gives the figures before and after.

==============  ===============  ================
Draw            ac749bc          330cda7
==============  ===============  ================
All modules     27 of 30         28 of 30
Control logic   19 of 20         20 of 20
Survivors       9, 22, 28, 104   22, 28
==============  ===============  ================

2 Survivor 9, fence one core cycle late
===============================================================================

With the register inverted, ``dfi_reset_event`` rises one core cycle after
the synchronized dfi request instead of with it, so the fence reaches
``fence_q`` and the headers one cycle late. Nothing else at the pins moves:
the core side is already flushed in that cycle, so no command is decoded
between the two event times, and the event's end is hidden by the flush.

The interface (section 1.1) now bounds the fence timing as the RTL gives it,
counted in core_clk rising edges. After the fourth dfi_clk rising edge after
dfi_rst_n falls, every header from edge 7 on shows the fence, and an idle
link TX sends a CTRL flit that shows it on edge 8. A RESTART that waits for
the reset handshake clears the fence in the first header on edge 23 to 25
after the dfi_clk edge on which the reset ends. The reset_dfi run checks
both in its quiet dfi resets. The RTL gave edge 8 in every idle case of the
run, and the mutant edge 9:

.. code-block:: text

   BENCH FAIL t=15789.500 ns: dfi reset 0: fence first shown on core edge 9 after the request edge, 8 at the latest

The RESTART figure comes from a local variant of the reset_dfi run (not
committed), which sent RESTART while the dfi reset was in progress, for 120
resets of 30 to 149 dfi cycles. 99 of them cleared the fence on edge 23 (15),
24 (81) or 25 (3).

3 Survivor 104, early fetch after a long spacing
===============================================================================

since_fetch_q counts from a command's issue to the next WR's early fetch.
With bit 1 stuck at 1 it counts about twice as fast, so a WR that follows a
RD or DRAM command with a long spacing is fetched well before WRITE_LEAD -
WRLAT cycles ahead of its issue (section 3.3 of the plan). Its data then
waits longer in the write FIFO and its slot is released, and its toggle
flips, before the WR issues. The writes run now sends an ACT followed by a
WR with spacing 24, 60 and 120 at WRITE_LEAD 10 and WRLAT 8, and checks that
the slot's toggle does not flip earlier than 2 core cycles before the WR
issues at the DFI pins. The RTL flips it 10 cycles after the issue in all
three cases. The mutant:

.. code-block:: text

   BENCH FAIL t=4905.500 ns: WR spacing 60: slot 4 released 20 core cycles before its WR issued, its fetch leaves 2 before

4 Survivor 28, extra dfi snapshot request
===============================================================================

With the term stuck at 1, the register block toggles ``dfi_read_req_q`` once
more in the cycle a dfi register read completes, so the dfi side takes one
extra snapshot. ``make equiv-mutants`` (tests/equiv/run.sh) builds the
mutated copy of rtl/lmb_regs.sv by a sed edit and checks it against the
original: both copies under one wrapper (tests/equiv/regs_equiv.sv) that
compares every output, ``clk2fflogic`` for the three clocks, dfi_clk rising
at least once strictly between two cfg_clk rises, and cfg_rst held for at
least four cfg_clk rises. ABC's ``dprove`` takes the AIG. The mutant is not
equivalent:

.. code-block:: text

   Networks are NOT EQUIVALENT.  Time =    98.16 sec
   Output 0 of miter "build/equiv/read_wait/equiv" was asserted in frame 89.

The counterexample (read with SymbiYosys, abc pdr) is a dfi register read,
then a cfg reset overlapping a dfi reset. A cfg reset taken while the dfi
domain is in reset forces the request level to 0. The extra toggle has left
the two copies on opposite levels, so that starts a new toggle in one copy
only, and the register file restore after the cfg reset, which waits for the
toggles to pair, starts one or two cfg cycles apart. A local bench variant
(not committed) showed it at the pins. After a DFI_TIMING read, a 4-cycle
cfg reset and a dfi reset that starts 2 to 6 core cycles later, arready came
9 cfg cycles after cfg_rst_n rose with the RTL and 10 or 11 with the mutant.

The interface gives no bound on when AXI accepts after a cfg reset, only
that it waits for the restore, so no bench check from the specification
catches this. Survivor 28 stays. It needs a stated bound on the restore
time and a check of it.

The check itself was seen to work both ways. A copy with the condition
written as ``(read_wait_q == 1'b0)`` proves in 0.3 s, and a copy that never
starts a dfi snapshot (``make equiv-mutants-fails``) is refused:

.. code-block:: text

   Networks are equivalent.  Time =     0.34 sec
   Networks are NOT EQUIVALENT.  Time =    68.37 sec

5 Survivor 22, a leaked pool row
===============================================================================

The mutated constant is the data of the pool release write for slot 12. A
release of slot 12 while it holds pool index 5 leaves that row marked in use
for good, once per macro at most, so 26 or 27 pool rows remain for 25 slots
and no allocation fails. The only change is which macro a later pool row is
allocated in, when the other macro would have run out. That moves macro port
conflicts between the row queue and a readout by a cycle.

No proof and no new test were made. link_tx_valid, link_tx_first and bits
63 to 0 and 255 to 224 of link_tx_data were dumped every core cycle in all
ten bench runs, with the RTL and with a copy that has this release write
changed, and the two dumps were identical in every run. The DFI pins were
not dumped. A module-level proof would compare
lmb_write_buffer's own ports, where the row queue timing can differ, and a
proof at the block's pins was not attempted. Survivor 22 stays.

6 Found on the way
===============================================================================

In the RESTART experiment of section 2, 21 of 120 resets broke the rule of
interface section 3.4 that a RESTART waiting on a dfi reset ends the fence
only after the reset handshake. Six cleared the fence on edge 11 after the
reset ended, and the next header, 4 cycles later, showed the fence again. In the other fifteen
the cleared fence never showed, and a second RESTART was needed. During a
dfi reset the handshake repeats: the dfi request falls once acknowledged and
rises again while the domain is in reset. When the dfi acknowledge falls at
the reset's end while that request is low, every term of ``core_flush_q`` in
lmb_reset_bridge is low for a cycle, so the core side leaves its flush. Its
age count has long expired. The dfi side then raises its request once more,
which gives a second ``dfi_reset_event``. The bench's one RESTART during a
dfi reset (reset_dfi, 300 cycles) falls in a phase that works. The RTL was
not changed here.

7 Draw on the repaired RTL
===============================================================================

The RTL repairs of run route-16 (run record route-16, section 1) change the
text of several expressions, and with it the draw. ``signoff run
signoff/lmb.toml --only lock,design,bench,coverage,mutants -j 4`` on commit
96ed285 caught 27 of 30 mutants over all modules and 19 of 20 in control
logic. The survivors, in the tool's words:

.. code-block:: text

   survivor 16 (all): rtl/lmb_cmd_path.sv:820: bit 33 of '(read_sched_q >> 1) | ((issue && head_is_rd) ? read_mask_q : '0)' stuck at 0 in 'if (dfi_rst) begin', in the logic of u_cmd_path.read_sched_q (Yosys's $mux, pin A, bit 33 of 35)
   survivor 22 (all): rtl/lmb_write_buffer.sv:682: bit 1 of a constant inverted in 'state_next[s] == SLOT_SENDING', in the logic of u_write_buffer.drop_new (Yosys's $eq, pin B, bit 1 of 3)
   survivor 25 (all): bit 5 of a constant inverted in 'memwr_v2', in the logic of u_write_buffer.pool_free (Yosys's $memwr_v2, pin DATA, bit 5 of 14)
   survivor 105 (control): rtl/lmb_cmd_path.sv:677: u_cmd_path.since_fetch_q[1] stuck at 1 (Yosys's $dff, pin Q, bit 1 of 10)

Each of the first three got a test.

- Survivor 16 drops an rddata_en cycle at RDLAT 30 or 31, which no run
  used. The registers run now writes and reads at WRLAT 31 and RDLAT 31 and
  30 (``longest_latencies``), and the port models check every data enable.
  With the mutant: ``BENCH FAIL t=8854.546 ns: port 0 phase 17605:
  rddata_en low inside the burst of RD#359(id 31 addr 142) (word 4)``.
- Survivor 22 keeps one slot (slot 16 after Yosys unrolls the loop) in
  SENDING at a dfi reset. The dfi reset test after a WR gave slot 16 a round
  whose burst had already left. The reset_dfi run now resets every slot
  while it waits in SENDING at WRLAT 31 (``dfi_reset_while_sending``). With
  the mutant: ``BENCH FAIL t=41411.500 ns: dfi reset while sending: slot 16
  never released after its burst was cut (0/0 words)``.
- Survivor 105 is section 3's mutant. A slot is now released only after its
  burst has left the pins, so the early release that caught it no longer
  shows. The early fetch still shows at a core reset, which ends an issued
  WR's burst at the first beat that had not reached the write FIFO: the
  reset_core run lowers core_rst_n as a WR with a long spacing issues at
  WRLAT 9 (``core_reset_at_write_issue``) and expects the burst cut. With
  the mutant: ``BENCH FAIL t=9504.500 ns: WR spacing 24: 8/8 words of
  WR#730(id 14 addr 4d0) left ports 0/1 after a core reset at its issue,
  its fetch leaves 1 DFI cycle before``.

Survivor 25 is section 5's survivor 22 under a new number and stays. With
the three tests, the same command on commit 5951784 caught 29 of 30 and 20
of 20.
