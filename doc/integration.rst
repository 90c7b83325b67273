===============================================================================
Leafhopper-LMB integration datasheet
===============================================================================

1 The block
===============================================================================

Leafhopper-LMB (``lmb``) is the lockstep memory buffer of a DDR5 buffer chip.
It sits between the chip's host-link PHY on its north edge and two DDR5 PHYs
on its south edge, and it is one flat ASAP7 block with four clocks and ten
SRAM macros. Its ports, formats and registers are specified in the interface
document, and its structure in the specification.

The block is handed over as release 1.0 from its best routed database, run
route-15 (the flow of commit fad8116, taken from a clean checkout to GDS). It
is not signed off: the misses that stand are listed in section 9. Every
figure in this document belongs to run route-15, and each generated block
names its run.
The blocks between the ``begin generated`` and ``end generated`` markers are
written by ``make handoff-docs``, which runs the datasheet generator
(section 7.2), and must not be edited by hand.

2 Abstract
===============================================================================

2.1 Outline and keep-outs
-------------------------------------------------------------------------------

.. begin generated: outline

The abstract of run route-15 is 371.52 x 94.5 um (35108.6 um2) with its origin
at the south-west corner. It blocks M1, M2, M3, M4, M5, M6, M7 over the whole
outline, so a route of the top that crosses the block must use the layers above
M7.

.. end generated: outline

The core sits 1.08 um inside the die on every side, and the supply straps
stop inside the outline, so the block needs no halo of its own. The top must
not place cells, fill or decap over the outline, and must not route over it
on M1 to M7.

2.2 Signal pins
-------------------------------------------------------------------------------

The pin sides follow the neighbours: the link PHY on the north edge (RX on the
west half, TX on the east half), DDR port 0 on the west half and port 1 on
the east half of the south edge, AXI4-Lite on the east edge and the scan
ports on the west edge. North and south pins are on M5 and east and west
pins on M4, each on its layer's track grid.

.. begin generated: pins

The following table gives the signal pins of run route-15's abstract by
interface: the edge they lie on, their layer, the pitch between neighbouring
pins (the most common, with the least in parentheses where it differs) and the
span along the edge (from the west or south corner), in um. There are 1375
signal pins.

==================  ============  ====  =====  =====  =====  ================
Interface           Direction     Pins  Edge   Layer  Pitch  Span
==================  ============  ====  =====  =====  =====  ================
link_rx             input         258   north  M5     0.096  158.94 to 183.61
link_tx             output        258   north  M5     0.096  187.84 to 212.51
dfi0                input/output  356   south  M5     0.096  58.81 to 183.71
dfi1                input/output  356   south  M5     0.096  187.84 to 312.73
axi                 input/output  106   east   M4     0.096  39.71 to 51.23
scan_in, scan_out   input/output  32    west   M4     0.096  46.43 to 93.76
scan_en, scan_mode  input         2     west   M4     0.576  46.81 to 47.39
core_clk            input         1     north  M5     -      185.76
dfi_clk             input         1     south  M5     -      185.28
cfg_clk             input         1     east   M4     -      49.21
scan_clk            input         1     west   M4     -      48.16
core_rst_n          input         1     north  M5     -      183.71
dfi_rst_n           input         1     south  M5     -      186.24
cfg_rst_n           input         1     east   M4     -      44.12
==================  ============  ====  =====  =====  =====  ================

.. end generated: pins

2.3 Supply and IR drop
-------------------------------------------------------------------------------

The block has one supply pair, VDD and VSS, at 0.7 V nominal. Its pins are the
M7 straps of its grid, which run north to south over the full height of the
core. Inside, the grid runs on the M1 and M2 rails, M5 and M7 vertical straps
and M6 horizontal straps, with an M5 grid over every macro. The IR drop
analysis took an ideal supply at every M7 strap, so the top must connect
every one of them.

.. begin generated: supply

The following table gives the supply pins of run route-15's abstract. Each is a
set of vertical straps, in um (the first strap's centre from the west edge).

===  ======  =====  ======  =====  =====  =====  ======
Pin  Use     Layer  Straps  Width  Pitch  First  Length
===  ======  =====  ======  =====  =====  =====  ======
VDD  power   M7     34      0.544  10.8   3.848  92.358
VSS  ground  M7     35      0.544  10.8   3.08   92.466
===  ======  =====  ======  =====  =====  =====  ======

The static IR drop analysis assumed the following power for each macro, in mW
(the specification's estimates).

==================  =====
Macro               Power
==================  =====
fakeram7_64x256     4
fakeram_256x128     5
fakeregfile_128x64  3
==================  =====

.. end generated: supply

.. begin generated: ir

The following table gives the static IR drop of run route-15 from sign-off,
with ideal supplies at the M7 pin straps and the power of the workload test at
TT.

====  ======  =======  ====  ==============================================  =======
Rail  Drop %  Limit %  mV    Worst at                                        Verdict
====  ======  =======  ====  ==============================================  =======
VDD   1.83    3        12.8  u_read_align.g_port_rf[1].g_rf[0].u_rf.u_macro  pass
VSS   1.02    3        7.2   clock_macro_13                                  pass
====  ======  =======  ====  ==============================================  =======

The power was 108.2 mW (the run test=workload, mode func, corner TT), of which
the macros drew 80.7 mW. The macros have typical-only timing and power views,
so both figures are estimates.

.. end generated: ir

The drop is the block's own share. The top's drop adds to it, and the
specification's 3% per rail holds for the block alone, so the top must keep
its own share within what is left.

3 Clocks
===============================================================================

3.1 Clock ports
-------------------------------------------------------------------------------

The following table gives the clocks as the functional and shift
constraints declare them. Every SDC clock carries the name of its port.

==========  ======  ========  =================================================
Clock       Period  Mode      Source and relation
==========  ======  ========  =================================================
core_clk    1.0 ns  func      link PHY PLL
dfi_clk     1.0 ns  func      DDR PHY PLL, asynchronous to core_clk
cfg_clk     2.0 ns  func      chip divider, core_clk divided by 2
scan_clk    10 ns   shift     tester, the only clock that toggles in shift
==========  ======  ========  =================================================

3.2 Insertion delay
-------------------------------------------------------------------------------

Insertion delay is measured from the clock port to the clock pin of each sink
(register or macro), with the extracted parasitics of the final database and
the functional constraints. The figures come from the same sessions as the
offset table (``make offset-table``, tests/checks/offset_table.tcl), which
measure every sink as the own clock check (``make check-clocks``) does, at SS
and at FF.

.. begin generated: clocks

The following table gives the insertion delay of each clock of run route-15,
from its port to the earliest sink, the mean register sink and the latest sink,
in ps.

========  ======  =======  ======  ======  =======  ======  =========  ==========
Clock     Min SS  Mean SS  Max SS  Min FF  Mean FF  Max FF  Registers  Macro pins
========  ======  =======  ======  ======  =======  ======  =========  ==========
cfg_clk   315.9   336.7    340.3   178.2   215.4    219.6   134        0
core_clk  296.4   365.5    398.9   207.4   259.7    287.1   10797      10
dfi_clk   301.1   318.0    347.3   208.8   226.3    257.0   3042       6
========  ======  =======  ======  ======  =======  ======  =========  ==========

The following table names the earliest and the latest sink of each clock at SS.

========  ==================================================  ===================================================
Clock     Earliest sink                                       Latest sink
========  ==================================================  ===================================================
cfg_clk   scan_lockup_14_5/CLK                                u_regs.write_addr_q[5]$_DFFE_PP_/CLK
core_clk  u_write_buffer.u_sram_a.u_macro/clk                 u_link_tx.beat_q[75]$_SDFFCE_PP0P_/CLK
dfi_clk   u_read_align.g_capture[0].beat_q[35]$_DFFE_PP_/CLK  u_cmd_path.g_port[1].beat_delay1_q[133]$_DFF_P_/CLK
========  ==================================================  ===================================================

.. end generated: clocks

The specification bounds the latest sink of core_clk and dfi_clk at 350 ps at
SS. In run route-15 dfi_clk meets it and core_clk misses it (section 9). The
PHYs budget their datapaths on these figures, so the top must take them from
this table rather than from the bound.

3.3 cfg_clk against core_clk
-------------------------------------------------------------------------------

cfg_clk is declared as a clock generated from the core_clk port divided by 2,
and the core/cfg paths are timed as synchronous paths in both directions. The
block therefore assumes that every rising edge of cfg_clk at its pin
coincides with a rising edge of core_clk at its pin. Which core_clk edge does
not matter. The constraints set no latency between the two ports, so a skew
between them at the block's pins adds to or takes from the slack of every
core/cfg path one for one, and the top must balance the two pins. Inside the
block the cfg_clk registers are clocked earlier than the core_clk registers
by the difference of their mean arrivals in section 3.2.

3.4 Test clock mux
-------------------------------------------------------------------------------

Each functional clock passes through a test clock mux at its root, which
selects scan_clk while scan_mode is 1. The mux is a plain combinational mux,
not a glitch-free one, so the block assumes the following of the chip:

- scan_mode and scan_en are held at 0 in the functional mode and at 1 in
  shift, and change only while core_clk, dfi_clk, cfg_clk and scan_clk are
  all stopped.
- In shift only scan_clk toggles. The functional clock pins are held quiet.
- scan_en is held constant by case analysis in each mode, so the switch
  between shift and capture is not timed by the hand-off constraints.

3.5 Scheduled offsets
-------------------------------------------------------------------------------

Three sink groups are hung off the nominal tree to close the write buffer
macros and the release path. The clock offset document gives each one with
its target, its measured offset and the paths it serves, at SS and FF. The
offsets are internal to the block and need nothing from the top.

4 Port timing
===============================================================================

4.1 Functional mode
-------------------------------------------------------------------------------

Every port budget is counted from the mean clock arrival at the block's port
registers, not from the clock pin. The SDC of the hand-off views expresses
this with a reference pin on one register whose arrival is nearest that
mean. The following table gives the budgets of the functional constraints,
in ps. An input delay is the time that the outside takes after the clock
edge, and an output delay the time that the outside needs before the next
edge.

==================  ========  ===========  ===========  ===========  ===========
Ports               Clock     Input max    Input min    Output max   Output min
==================  ========  ===========  ===========  ===========  ===========
link_rx_*           core_clk  400          0            -            -
link_tx_*           core_clk  -            -            400          0
dfi0_*, dfi1_*      dfi_clk   450          0            450          0
axi_*               cfg_clk   1000         0            1000         0
scan_in, scan_out   core_clk  400          0            400          0
==================  ========  ===========  ===========  ===========  ===========

The constraints also set the following for every mode:

- Uncertainty 30 ps for setup and 10 ps for hold on every clock.
- 5% OCV on cells and wires (derates 0.95 early and 1.05 late), and 10% on
  the macros, which have a typical view only.
- Input ports are driven by a BUFx4 (L flavour), and outputs carry 5 fF, or
  10 fF on the AXI outputs. The hand-off SDC leaves the driving cell out,
  because the timing model would otherwise count it into every arc.
- scan_mode and scan_en are held at 0 by case analysis.
- The reset pins are asynchronous. Each is bounded by one period of its own
  clock to the first stage of its reset synchronizer, with no hold check.
- Every path between core_clk and dfi_clk, or between cfg_clk and dfi_clk, is
  bounded by one period of the capturing clock without clock latency, with no
  hold check. Each enters a two-flop synchronizer or is held data qualified by
  one.

4.2 Shift mode
-------------------------------------------------------------------------------

In shift every input is driven and every output sampled against scan_clk,
with 40% of the 10 ns period on each side (4000 ps maximum, 0 minimum).
scan_mode and scan_en are held at 1.

4.3 Port registers
-------------------------------------------------------------------------------

.. begin generated: skew

The following table gives sign-off's port register figures of run route-15: the
mean clock arrival at the port registers, from which the port budgets count,
and the largest distance of one of them from that mean, in ps.

=====  ======  ========  =========  =====  ================  =====  =======
Mode   Corner  Clock     Registers  Mean   Largest distance  Limit  Verdict
=====  ======  ========  =========  =====  ================  =====  =======
func   SS      core_clk  544        339    31.4              50     pass
func   SS      cfg_clk   63         315    4                 100    pass
func   SS      dfi_clk   712        296.4  26.7              50     pass
func   TT      core_clk  544        274.2  26.2              50     pass
func   TT      cfg_clk   63         242    4.1               100    pass
func   TT      dfi_clk   712        240.5  27                50     pass
func   FF      core_clk  544        240.9  23.8              50     pass
func   FF      cfg_clk   63         202.1  4.4               100    pass
func   FF      dfi_clk   712        211.5  27.8              50     pass
shift  SS      scan_clk  1326       479.2  98.7              500    pass
shift  TT      scan_clk  1326       382.7  62.5              500    pass
shift  FF      scan_clk  1326       331    41                500    pass
=====  ======  ========  =========  =====  ================  =====  =======

.. end generated: skew

4.4 Slack
-------------------------------------------------------------------------------

.. begin generated: slack

The following table gives the worst slack of run route-15 from sign-off, by
mode, corner and kind, in ps, with extracted parasitics and 5% OCV.

=====  ======  ============  ======  =======  ===========================================================
Mode   Corner  Kind          Slack   Verdict  Worst path
=====  ======  ============  ======  =======  ===========================================================
func   SS      setup         -33.5   fail     u_link_rx.peer_ack_seq[1]$_DFFE_PP_/QN to
                                              u_read_align.g_port_rf[0].g_rf[0].u_rf.u_macro/ren_in
func   SS      output setup  66.4    pass     u_cmd_path.dfi1_address[13]$_SDFFE_PP0P_/QN to
                                              dfi1_address[13]
func   SS      hold          31.3    pass     u_link_tx.next_seq_q[0]$_SDFFE_PP0P_/QN to
                                              u_link_tx.link_tx_data[213]$_DFFE_PP_/SI
func   SS      output hold   87.6    pass     u_link_rx.g_stage[0].g_beat[1].beat_q[106]$_DFF_P_/QN to
                                              scan_out[12]
func   TT      setup         191.1   pass     u_link_rx.peer_ack_seq[1]$_DFFE_PP_/QN to
                                              u_read_align.g_port_rf[0].g_rf[0].u_rf.u_macro/ren_in
func   TT      output setup  200.8   pass     u_cmd_path.dfi1_address[13]$_SDFFE_PP0P_/QN to
                                              dfi1_address[13]
func   TT      hold          21.4    pass     u_cmd_path.dfi0_wrdata[9]$_DFF_P_/QN to
                                              u_cmd_path.g_port[0].beat_delay1_q[81]$_DFF_P_/SI
func   TT      output hold   63.2    pass     u_link_rx.g_stage[0].g_beat[1].beat_q[106]$_DFF_P_/QN to
                                              scan_out[12]
func   FF      output setup  274.1   pass     u_cmd_path.dfi1_address[13]$_SDFFE_PP0P_/QN to
                                              dfi1_address[13]
func   FF      setup         279.4   pass     u_write_buffer.read_step[1]$_SDFFE_PP0P_/QN to
                                              u_write_buffer.u_sram_b.u_macro/wd_in[113]
func   FF      hold          5.8     pass     u_write_buffer.read_active$_SDFFE_PP0P_/QN to
                                              u_write_buffer.u_sram_b.u_macro/ce_in
func   FF      output hold   42.5    pass     u_link_tx.link_tx_data[86]$_DFFE_PP_/QN to link_tx_data[86]
shift  SS      setup         4301.8  pass     scan_lockup_14_5/Q to
                                              u_regs.cfg_replay_timeout[6]$_DFFE_PP_/SI
shift  SS      output setup  5552.6  pass     u_cmd_path.dfi1_address[13]$_SDFFE_PP0P_/QN to
                                              dfi1_address[13]
shift  SS      hold          31.3    pass     u_link_tx.next_seq_q[0]$_SDFFE_PP0P_/QN to
                                              u_link_tx.link_tx_data[213]$_DFFE_PP_/SI
shift  SS      output hold   79      pass     u_cmd_path.dfi1_rddata_en[0]$_SDFF_PP0_/QN to
                                              dfi1_rddata_en[0]
shift  TT      setup         4537    pass     scan_lockup_14_5/Q to
                                              u_regs.cfg_replay_timeout[6]$_DFFE_PP_/SI
shift  TT      output setup  5680    pass     u_cmd_path.dfi1_address[13]$_SDFFE_PP0P_/QN to
                                              dfi1_address[13]
shift  TT      hold          16.8    pass     scan_in[8] to
                                              u_write_fifo0.g_entry[0].entry_q[33]$_DFF_P_/SI
shift  TT      output hold   49.5    pass     u_cmd_path.dfi0_rddata_en[0]$_SDFF_PP0_/QN to
                                              dfi0_rddata_en[0]
shift  FF      setup         4663.9  pass     scan_lockup_14_5/Q to
                                              u_regs.cfg_replay_timeout[6]$_DFFE_PP_/SI
shift  FF      output setup  5747.8  pass     u_cmd_path.dfi1_address[13]$_SDFFE_PP0P_/QN to
                                              dfi1_address[13]
shift  FF      hold          3.7     pass     scan_in[8] to
                                              u_write_fifo0.g_entry[0].entry_q[33]$_DFF_P_/SI
shift  FF      output hold   30.6    pass     u_cmd_path.dfi0_rddata_en[0]$_SDFF_PP0_/QN to
                                              dfi0_rddata_en[0]
=====  ======  ============  ======  =======  ===========================================================

.. end generated: slack

5 Resets
===============================================================================

Each functional clock has its own active-low reset pin. A pin is asserted
asynchronously and synchronized in its own domain by two flops and one more
register, so a reset takes effect on the third rising edge of its clock after
the pin falls and ends on the third rising edge after the pin rises. Each
reset must be held low for at least 4 cycles of its own clock, with that
clock running. dfi_clk may stop while dfi_rst_n is low, once 4 cycles have
run, and the reset then ends only after the clock runs again. The domains
reset independently.

The following table gives, for each reset alone, what the ports show during
the reset and the first access that the block accepts after it.

==========  ========================================  ========================================
Reset       Ports during the reset                    First access after the reset ends
==========  ========================================  ========================================
core_rst_n  Link RX beats are dropped. The link       The host's INIT flit. Until a good INIT
            transmitter returns to initialization.    arrives, the block sends an INIT flit
                                                      every 256 cycles and discards every other
                                                      flit. The host starts with seq 0 once it
                                                      receives the block's first flit that is
                                                      not INIT. The block is fenced, so DRAM,
                                                      RD and WR commands are answered with
                                                      error records until the host sends
                                                      RESTART with the reset count of the
                                                      newest block flit (the INIT's count,
                                                      advanced by any dfi reset since).
dfi_rst_n   DFI outputs are idle (cs_n high, every    DFI outputs stay idle for the first cycle
            enable low), and DFI read data is         after the reset. The block is fenced until
            ignored.                                  RESTART with the count that the reset
                                                      advanced, and for READ_DRAIN cycles
                                                      (register, reset value 64) it discards
                                                      all DFI read data and issues no RD.
cfg_rst_n   axi_awready, axi_wready, axi_arready,     The first AXI transfer that the block
            axi_bvalid and axi_rvalid are low.        takes once it raises its ready signals
                                                      again. Before that, the register file is
                                                      restored from the working copies of every
                                                      domain that is not in reset, and from the
                                                      defaults for one that is.
==========  ========================================  ========================================

A core or dfi reset flushes both sides of every core/dfi crossing through a
handshake, and neither side moves a pointer until the other has flushed. The
reset is therefore only over once the other domain's clock has also run. A dfi
reset completes every outstanding read on the link with READ_ERROR, in order,
and releases with WRITE_DROPPED every slot whose WR has not had its whole
burst on the DFI pins. A core reset drops the reads outstanding at the reset
and frees every write buffer slot. While a core or dfi domain is in reset, an
AXI write to one of its registers gets SLVERR and an AXI read returns the
register file's value. A cfg reset alone disturbs no traffic, because the core
and dfi domains keep their working copies of the offsets and timeouts.

6 Test
===============================================================================

The block has full scan in 16 chains of SDFH flops, balanced to within one
flop and stitched after placement. The scan ports are scan_in[15:0] and
scan_out[15:0] on the west edge, with scan_clk, scan_en and scan_mode beside
them. Shift runs at 10 ns on scan_clk with scan_mode = 1 and scan_en = 1. A
chain that passes from one clock tree to the next holds a lockup latch. The
macros are not in the chains. The chains of a run are traced in its reports
(scan_chains.rpt and scan_chains.json of the tree stage).

.. begin generated: scan

The following table gives the scan chains of run route-15 as the stitch traced
them after the tree stage: flops, lockup latches, the polarity of scan_out
against scan_in, the wire length and the port wires at its ends in um. Chain n
runs from scan_in[n] to scan_out[n].

=====  =====  =======  ========  ======  =====  =====
Chain  Flops  Lockups  Polarity  Length  In     Out
=====  =====  =======  ========  ======  =====  =====
0      873    0        inverted  3547.3  38.9   30.4
1      873    0        inverted  3333.2  44.1   23.5
2      873    0        inverted  3645.9  69     18.6
3      873    1        inverted  2827.8  150.4  150.6
4      873    1        inverted  2690.8  154.2  127.7
5      873    1        inverted  2160.2  109.7  81.3
6      873    1        inverted  2810.3  112.1  63
7      873    0        inverted  3585.8  49.9   18.3
8      873    0        inverted  2932.4  155.1  107.7
9      873    0        inverted  3027.9  137.6  80.2
10     873    0        inverted  3313    21.1   53.5
11     872    0        true      2587.5  19.7   59.9
12     873    0        inverted  3534.4  60.3   13.8
13     873    0        inverted  3314.8  98.4   26
14     873    2        inverted  3312    31.6   35.3
15     873    0        inverted  3462.8  26.4   43.8
=====  =====  =======  ========  ======  =====  =====

The lockup latches are chain 3: scan_lockup_3_0; chain 4: scan_lockup_4_1;
chain 5: scan_lockup_5_2; chain 6: scan_lockup_6_3; chain 14: scan_lockup_14_4,
scan_lockup_14_5.

.. end generated: scan

Every SDFH flop has only an inverted output, so every flop inverts its chain,
and the polarity column gives what a pattern sees at scan_out. The shift
simulation (``make check-scan``) shifted patterns through every chain of run
route-15's final netlist at 10 ns.

7 Hand-off views
===============================================================================

7.1 Views
-------------------------------------------------------------------------------

``make views`` writes the hand-off views of the final database into
build/lmb/views. The following table lists them.

==================  ==================================================  ==========  ======
File                Content                                             Corner      Mode
==================  ==================================================  ==========  ======
lmb.gds             layout; the macros are empty cells                  -           -
lmb.lef             abstract with pins, supply straps and obstructions  -           -
lmb.v               netlist without physical-only cells                 -           -
lmb_pg.v            netlist with supply pins and every cell, for LVS    -           -
lmb.spef            extracted parasitics                                one set     -
lmb_ss.lib          timing model                                        SS          func
lmb_ff.lib          timing model                                        FF          func
lmb_func.sdc        functional constraints with reference pins          SS          func
lmb_shift.sdc       shift constraints with reference pins               SS          shift
==================  ==================================================  ==========  ======

The SS corner is 0.63 V at 100 C and the FF corner 0.77 V at 0 C. The kit has
one set of extraction rules, so the one SPEF serves both corners. Each timing
model is written from its own corner alone, in a session of its own, so that
no arc of one corner is taken into the other. Both models are of the
functional mode, and the shift mode is covered by the netlist with its SDC.
The macros are the kit's fakeram models, with typical-only timing, so every
timing figure that passes through a macro is an estimate. For run route-15,
``make check-views`` ran 27 checks on the views with no failure.

7.2 Documents
-------------------------------------------------------------------------------

The following table gives the make targets that write this datasheet and the
clock offset document from a run. RUN names the run, and CHECK_DB,
CHECK_SPEF and the folders below point at its build.

======================  ===============================================  ============================
Target                  Writes                                           Generator
======================  ===============================================  ============================
``make offset-table``   the clock offset document and the insertion      tests/checks/offset_table.tcl,
                        delay table of section 3.2                       tests/checks/offset_merge.tcl
``make hold-report``    the hold buffer tables of section 8              tests/checks/hold_report.tcl
``make datasheet``      every generated block of this document           flow/datasheet.py
======================  ===============================================  ============================

8 Hold buffers
===============================================================================

Hold repair runs in the tree stage (functional mode at both corners), in the
hold stage (shift mode) and after global routing. Its buffers are named
``hold<N>``, and those of the ECO stage's reroute mode ``eco_hold<N>``. The
hold stage also puts delay cells (``sync_hold<N>``) ahead of synchronizer
first stages under a 30 ps shift hold margin, and global route puts
repeaters (``long_step<N>``) on long single-load steps. The ECO stage of run
route-15 swapped threshold flavours only and added no cell.

.. begin generated: hold

The hold buffers of run route-15 take 856.6 um2, 6.46% of the 13265.4 um2 of
standard cells (limit 10%). There are 8395 of them, every one named by its
repair (hold[0-9]* eco_hold*).

The following table gives them by the stage that inserted them. The log column
is the count that the stage's hold repair reported (RSZ-0032). The database
columns count the buffers whose names first appear in that stage's database and
those of them left in the final database.

==============  ====  ===============  ========  ========  ==========
Stage           Log   New in database  In final  Area um2  % of cells
==============  ====  ===============  ========  ========  ==========
tree stage      6822  6822             6822      696.1     5.25
hold stage      959   959              958       97.7      0.74
global route    1     615              615       62.8      0.47
detailed route  0     0                0         0.0       0.00
ECO stage       0     0                0         0.0       0.00
total                                  8395      856.6     6.46
==============  ====  ===============  ========  ========  ==========

The following table gives them by the paths they sit on, found from the timing
start points in each buffer's fanin and the end points in its fanout
(registers, macro pins and ports). A buffer takes the first class that fits, in
the order of the table, so a buffer on a scan step that also crosses from
core_clk to cfg_clk counts as a scan step.

==========================  =======  ========  ==========
Path                        Buffers  Area um2  % of cells
==========================  =======  ========  ==========
scan steps                  5777     589.5     4.44
macro pins                  692      70.5      0.53
core_clk and cfg_clk (2:1)  154      15.7      0.12
DFI ports                   440      44.9      0.34
link and AXI ports          686      70.0      0.53
other paths                 646      65.9      0.50
==========================  =======  ========  ==========

The end points of the other paths, counted once for each buffer, lie in
u_write_buffer (1011), u_write_fifo1 (405), u_write_fifo0 (288), u_cmd_path
(213), u_regs (162), u_link_tx (144), u_read_align (46), u_reset_bridge (15).

.. end generated: hold

9 Known limits
===============================================================================

.. begin generated: pending

The following table gives every miss that signoff/pending lists for run
route-15, with its figure and cause as the file states them.

=======================  =================================================================
Key                      Figure and cause
=======================  =================================================================
lmb:slack:setup/func/SS  -33.5 ps at SS (3 endpoints): u_link_rx.peer_ack_seq[1] into the
                         read enables of port 0's three queue RFs across the strip. The
                         launch clock arrives at 397.2 ps and the RFs' rclk at 312.5 ps,
                         because their clock buffers hang under the balance cells of tap
                         0's register tree. With next_seq_q launched early (route-14's
                         start point), link RX's peer acknowledge registers (peer_ack_seq)
                         launch the path next.
lmb:clocks:slew/*        147.2 ps at TT on u_link_tx.next_seq_q[5]/CLK (18 pins over 60
                         ps). The 16 registers with an early offset (next_seq_q and
                         acked_seq_q) hang straight on the level-2 net of tap 5's register
                         tree with no clock buffer of their own. With the 8 acknowledge
                         registers alone (route-14) the net stayed under 60 ps.
check-clocks             insertion delay 398.9 ps at SS on core_clk (latest
                         u_link_tx.beat_q[75]) against 350 ps, with a nominal arrival of
                         365.5 ps. The link TX registers sit under core_clk's balance
                         target, which link RX's staging trees set. The next sequence and
                         acknowledge registers end 50.8 and 50.5 ps from their -80 ps
                         targets (limit 30), because their tap net is slow with 16 sinks.
=======================  =================================================================

.. end generated: pending

The reset count of design review T1 rests on a host rule (interface
document, section 3.2): after a core reset the host answers each block INIT
with exactly one INIT naming the last count it received plus one. A
RESTART must carry the count that the block last reported, so a RESTART
decoded after a later reset gets RESTART_STALE and leaves the fence up.
