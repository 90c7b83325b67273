===============================================================================
First crossing check
===============================================================================

1 Run
===============================================================================

The sign-off crossing check was run on the placed database of the first
placement (build/lmb/place.odb, copied so that the flow could go on), with
the configuration's files.odb pointed at the copy:

.. code-block:: text

   signoff run <copy of signoff/lmb.toml> --only crossings -j 2

With no [[crossing]] entry it found 2,957 crossings in 25 groups and wrote
draft entries. The entries now in signoff/lmb.toml list the reset pins, the
synchronized Gray pointers, toggles and handshake levels, and the FIFO words
and held values that those qualify.

2 Result
===============================================================================

.. code-block:: text

   FAIL  crossings    4 of 5 items passed, 72 s
         fail qualified/u_cmd_path.fifo_entry: u_cmd_path.fetch_slot[0] takes
         u_cmd_path.fetch_hold_slot_q with no select, enable or clock gate that
         follows from a listed synchroniser out of dfi_clk (data that is only
         flagged valid is of the scheme other) ... and 2 more

Every other crossing has the structure its entry claims. The slot of a write
fetch is captured in the core domain in every cycle and only flagged valid by
the synchronized toggle, so the check takes it as unqualified. The slot is
stable for at least two cycles before the toggle leaves its synchronizer, so
the design works, but the structure is not the one the check proves.

3 Fix that follows
===============================================================================

Capture the slot with the synchronized toggle change as its enable, and delay
fetch_valid by the same cycle. That moves the write fetch crossing from
F + 2..3 to F + 3..4 cycles (plan 6.2), so the write lead must be
re-derived with it (11 keeps today's margins). Not done in this run; the
crossing check is not part of CI and runs with the full sign-off.

Not checked: the shift mode, which the tool does not search, and crossings
inside the queue RFs, which take two unrelated clocks.
