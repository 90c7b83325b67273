===============================================================================
Write lead and write FIFO depth
===============================================================================

1 What failed
===============================================================================

The first full testbench run overwrote a write FIFO entry at depth 6 with
the first default WRITE_LEAD of 14 (reset_cfg run, WRLAT 16):

.. code-block:: text

   [401000] %Error: lmb_write_fifo.sv:130: Assertion failed in lmb_tb.dut.u_write_fifo0

A trace of the fetch, push and pop events showed the cause. The fetch left
the dfi side at F, the write buffer pushed beat 0 at F + 7, and the beat was
popped at F + 15: the lead counts to the due cycle at the pins, and the pop
comes three stages before the pins. A beat waited eight cycles, so the third
beat of the next WR (6 cycles later) landed on an entry that had not been
read.

2 Sweep
===============================================================================

The command path unit bench (tests/unit/run_cmd_path.sh, +lead) was run over
the lead at each depth, with dfi_clk 12% slower and faster than core_clk and
write buffer latencies of 4 + b and 6 + b, with the FIFO's overwrite check
taken against the read side's own pointer:

=====  ======  ====================================================
Depth  Leads   Outside the range
=====  ======  ====================================================
6      11, 12  below: beat not present; above: overwrite
7      11-13   the same
8      11-17   below: beat not present
=====  ======  ====================================================

At lead 10 only the case with both the 12% faster dfi_clk and the slower
write buffer latency fails.

3 Decision
===============================================================================

Plan 6.2 now counts the path step by step, and WRITE_LEAD defaults to 10: a
beat is present two cycles before its pop, and depth 6 holds the worst case
exactly. The testbench's writes run and the depth test (tests/run_depths.sh)
pass at depths 6, 7 and 8 with that default.

Not checked: metastability in the two synchronizers, which Verilator does not
model and which the derivation covers with one cycle each.
