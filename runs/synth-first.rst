===============================================================================
First synthesis of the full design
===============================================================================

1 Run
===============================================================================

``make synth`` on the first lint-clean top (flow/synth.tcl, Yosys 0.69 with
read_slang) mapped the design to ASAP7 LVT, RVT and SLVT cells at the slow
corner. The flops come from LVT, DFFHQx4 and every other flop without a scan
twin are barred, adders use the Kogge-Stone carry chain instead of the kit's
full-adder cells, and ABC runs the kit's speed script against 1000 ps. The
hierarchy is kept until the netlist is written so that cells can be counted
per module. The run took 172 s on one core.

2 Cells by module
===============================================================================

The following table gives the mapped cells of each module before flattening
(build/lmb/reports/synth_modules.rst). Area is the Liberty cell area of the
module's own cells, without its submodules.

================  ======  ======  ======  ======  ==========
Module            Copies  Cells   Flops   Macros  Area (um2)
================  ======  ======  ======  ======  ==========
lmb               1       17      0       0       1
lmb_clock_gate    65      65      0       0       17
lmb_clock_mux     3       9       0       0       1
lmb_cmd_path      1       12,243  2,871   0       1,632
lmb_link_rx       1       19,593  4,067   0       2,836
lmb_link_tx       1       12,045  1,276   0       1,659
lmb_read_align    1       11,301  1,545   0       1,304
lmb_regs          1       2,314   386     0       295
lmb_reset_bridge  1       72      18      0       10
lmb_reset_sync    3       9       3       0       1
lmb_rf_128x64     6       0       0       6       1,651
lmb_sram_256x128  2       0       0       2       2,752
lmb_sram_64x256   2       0       0       2       3,035
lmb_sync          14      196     98      0       36
lmb_write_buffer  1       10,431  2,033   0       1,361
lmb_write_fifo    2       5,788   1,966   0       928
total                     74,083  14,263  10      17,520
================  ======  ======  ======  ======  ==========

Flattening and the final clean-up remove 1,213 cells, among them 320 flops
that synthesis finds equal across module boundaries. The written netlist
(build/lmb/synth.v) holds 72,860 standard cells and 10 macros.

3 Figures
===============================================================================

The following table compares the netlist with the plan's estimates.

==============================  ====================================  =================================
Figure                          Netlist                               Plan
==============================  ====================================  =================================
Standard cells                  72,860                                about 50,000 (ceiling 100,000)
Flops                           13,943                                about 12,000
Cell area (LEF)                 9,912 um2                             about 7,000 um2
Macro area (LEF)                7,607 um2                             7,600 um2
Buffers and inverters           14,009                                (ABC's buffering at 1000 ps)
Vt mix by cell count            LVT 22.7%, RVT 55.6%, SLVT 21.7%      SLVT at most 28%
==============================  ====================================  =================================

The instance count is 46% over the plan's 50,000 and under the ceiling. The
two write FIFOs hold 1,966 flops at depth 6, and each entry more adds two
160-bit rows with their gates, so depths 7 and 8 only move the count further
from 50,000. WRITE_FIFO_DEPTH therefore stays at 6, the depth nearest the
plan's size, which the write lead derivation (plan 6.2) and the depth test
support.
link_rx is the largest unit (19,593 cells against 13,000 estimated), then
cmd_path (12,243 against 5,000) and read_align (11,301 against 4,500). The
cell area sets the outline: at 52% the core is 367.25 x 91.80 um, below the
92 um at which the replay RAMs would stand upright by the plan's rule.

4 Notes
===============================================================================

The RTL changed while this record was written, so each later synthesis
replaces these counts. Macro areas in the table are the Liberty values, which
are a little smaller than the LEF outlines used for the floorplan. No timing
is judged at this stage.
