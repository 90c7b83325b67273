===============================================================================
First mutation run
===============================================================================

1 Runs
===============================================================================

``signoff run signoff/lmb.toml --only mutants,coverage`` on commit c738dc1
caught 24 of 30 mutants over all modules (the bar is 26) and 18 of 20 in
control logic; coverage passed. The survivors, in the tool's words:

.. code-block:: text

   survivor 7 (all): rtl/lmb_read_align.sv:143: 'expect_q != 6'd0' stuck at 1
   survivor 9 (all): rtl/lmb_reset_bridge.sv:80: u_reset_bridge.dfi_req_seen_q inverted
   survivor 11 (all): rtl/lmb_clock_mux.sv:12: u_cfg_reset_sync.u_sync.clk inverted
   survivor 22 (all): bit 5 of a constant inverted in 'memwr_v2', u_write_buffer.pool_free
   survivor 24 (all): bit 0 of 'stage_cs[s - 1]' stuck at 1, u_cmd_path.g_port[0].stage_cs
   survivor 28 (all): rtl/lmb_regs.sv:487: '!read_wait_q' stuck at 1
   survivor 96 (control): rtl/lmb_regs.sv:468: u_regs.axi_rready stuck at 1
   survivor 104 (control): rtl/lmb_cmd_path.sv:615: u_cmd_path.since_fetch_q[1] stuck at 1

2 Better tests
===============================================================================

The bench gained port-level checks for the behaviours behind them, written
from the specification: stray read words on each port and phase with the
exact RDDATA_DROPPED count, cs and address per phase at every offset pair,
back-to-back reads of dfi-domain registers with rready held low, a dfi reset
with nothing outstanding and a second after RESTART, fills that use every
pool row of each macro, and the exact cfg reset edges.

3 Result
===============================================================================

On commit c686c5c:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 153 s
   PASS  coverage     3 of 3 items passed, 155 s
   PASS  mutants      2 of 2 items passed, 350 s

27 of 30 and 19 of 20 are caught; coverage is 99.0% of lines and 96.7% of
branches. Survivors 9, 22, 28 and 104 remain. For 22, 28 and 104 the bench
found no pin that changes in any run (a lost pool row still leaves 27 for 25
slots; the other two never decide an output with static timing registers).
Survivor 9 moves the fence by one core cycle after a dfi reset, a latency
that the specification does not bound.
