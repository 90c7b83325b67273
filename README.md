# Leafhopper-LMB

Leafhopper-LMB (`lmb`) is the lockstep memory buffer of a DDR5 buffer chip.
It terminates the host link (256-bit PHY, 128-byte flits, CRC-32, go-back-N
replay) and executes the host's DRAM commands on two lockstep DDR5-4000 ports
through DFI 5.0, with a codeword of 128 bytes plus 32 check bytes split across
both ports in one BL16 burst. It is one flat block in ASAP7 at 1.0 GHz with
four clocks (core_clk, dfi_clk, cfg_clk, scan_clk), about 73,000 cells and 10
SRAM macros, implemented with the team's own Yosys and OpenROAD Tcl.

![lmb after detailed routing](doc/images/lmb_route.png)

The picture is run route-5 after detailed routing (runs/route-5.rst), drawn
by flow/picture.py from the final DEF (`make picture-final`), with its
wires. It shows the queue RFs at both ends of the south edge, the write
buffer macros at mid-length, the replay RAMs upright in the TX half and the
pins in red. The picture of run route-1 at global routing is
doc/images/lmb_grt.png, and the placed picture of run place-3 is
doc/images/lmb_place.png.

## Status

The block reaches GDS from a clean checkout by `make signoff`, which also
runs the whole sign-off and the project's own checks. Run route-5
(runs/route-5.rst) took it there with the flow of commit `fa2020a`, from
the placement and stitch of run route-4 (runs/route-4.rst): clock trees
with the scan chains reordered by clock leaf, the link TX acknowledge
registers clocked 80 ps early, shift-mode hold, global routing with no
overflow, one pass of detailed routing (28,148 router markers left), the
ECO stage held off (it passes the routed database through), extraction and
the KLayout GDS. `signoff run signoff/lmb.toml --record` ran in full, both
modes at every corner, on that GDS. The block is not signed off: the misses
below stand in signoff/pending, each with its figure. The run's last line
was `SIGNOFF FAIL lmb (not signed off): 21 passed; failed: clocks; open:
rtl, routing, drc, lvs, slack, electrical`: clocks failed on a port-register
skew miss that the run itself brought (see Open items), whose pending row
was written after it.

The bench, coverage and mutant figures come from commit `cb6c762` (RTL
unchanged since) and were measured again in the full run. The layout and
timing figures come from run route-5, whose stages from the clock tree on
ran with the flow of `fa2020a`; its placement and stitch are route-4's
(flow of `4461540`, placement unchanged since route-3). Figures marked
route-3 or route-4 are from runs/route-3.rst and runs/route-4.rst.

The following table gives each target against its measured figure. Timing
figures are signoff's, on the extracted final database, at SS for setup and
FF for hold unless noted.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Sustained reads | at most 6.0 core cycles per codeword | 6.0 | signoff bench, workload | met |
| Sustained writes | at most 6.0 core cycles per codeword | 6.0 | signoff bench, workload | met |
| Read latency | at most 15 core cycles | 11 (13 with a slow dfi_clk) | signoff bench, workload and skew | met |
| Bench, coverage, mutants | all runs; 90% lines and branches; 26/30 and 14/20 | 17 of 17 items; 99.0% and 96.7%; 27/30 and 19/20 | signoff (CI and the full run on route-5) | met |
| Crossings | every crossing listed with its structure | 3,530 crossings in func mode, every one under an entry; the chain ends that reach scan_out from the dfi_clk tree listed as scheme other (not verified by the tool) | signoff full run, route-5 | met |
| Size | about 50,000 instances, ceiling 100,000 | 72,275 cells in the synthesized netlist (66,003 without buffers and ties); 77,573 placed cells, 11,914 um2, at the final stage | signoff size and placement, route-5 | under the ceiling, 45% over the plan |
| Outline | 4:1 at 52% starting utilization | 367.25 x 91.80 um core (4.001:1), 51.8% | `make check-outline` | met |
| Scan chains | 16, balanced within one flop | 16 of 871 or 872 flops, 2 lockup latches; reordered by clock leaf after the tree (1,374 steps between leaves, 9,634 before) | route-5, tree stage | met |
| Setup, func | no negative slack | WNS -54.6 ps, 179 endpoints, -3.327 ns in all (write buffer queue registers into macro B) | signoff, route-5 | missed, in signoff/pending |
| Hold, func | no negative slack | -7.0 ps at FF (12 endpoints); met at TT and SS | signoff, route-5 | missed, in signoff/pending |
| Hold, shift | no negative slack | -15.6 ps at FF (163 endpoints, link_rx_data ports), -7.8 at TT, -6.3 at SS | signoff, route-5 | missed, in signoff/pending |
| Slew | at most 320 ps | 268 pins over at SS, worst 526.5 ps (chain 1's first SI pin) | signoff, route-5 | missed, in signoff/pending |
| Global route | no overflow | 0 | route-5 | met |
| Detailed route | no marker, no open or short | 28,148 router markers after one pass; 1,177 shorts in the GDS trace | route-5, signoff routing and lvs | missed, in signoff/pending |
| Insertion delay | at most 350 ps at the latest sink | 417.4 ps core_clk, 393.2 ps dfi_clk | `check-clocks`, route-5 final (SPEF) | missed, in signoff/pending |
| Port-register skew | at most 80 ps per interface, 50 ps from the mean | signoff: 53.1 ps from the mean at SS on core_clk (u_link_tx.acked_seq_q[0], a port register on its -80 ps offset), 47.7 at TT, 45.5 at FF; dfi_clk 25.1 and cfg_clk 3.0 at SS; own check: 12.7, 14.6, 29.7, 45.3 and 5.6 ps per interface, at most 27.5 ps from the mean (it does not count that register) | signoff clocks and `check-clocks`, route-5 | missed at SS on core_clk, in signoff/pending |
| Scheduled offsets | within 150 ps of nominal, on target within 30 ps | write buffer macros 25.5 ps from nominal, 63.7 ps from their -50 ps target; link TX acknowledge registers 91.7 ps from nominal, 20.5 ps from their -80 ps target | `check-clocks`, route-5 final | write buffer target missed, in signoff/pending |
| Other sinks | within 150 ps of nominal | at most 52.4 ps (core_clk), 48.3 (dfi_clk), 46.6 (cfg_clk) | `check-clocks`, route-5 final | met |
| Clock slew | at most 60 ps at TT | 31 of 13,943 clock pins over, worst 72.8 ps | signoff clocks, route-5 | missed, in signoff/pending |
| Hold buffers | under 10% of cell area | 2.7% (3,166 buffers, 323.1 um2; route-3: 8,266 and 6.8%) | `check-hold-area`, route-5 final | met |
| Vt mix | SLVT at most 28% of cells | 16.5% | `check-vt`, route-5 final | met |
| Gate-level simulation | bench passes on both netlists | 22 of 22 items | signoff gatesim, route-5 | met |
| Equivalence | final netlist equals the synthesized one | 6 of 6 items (scan held off) | signoff equiv, route-5 | met |
| RTL match | final netlist matches the RTL | 5 of 6 items: 10 registers of u_cmd_path.line_slot_q differ, by names of an unpacked array | signoff rtl, route-5 | missed, in signoff/pending |
| Scan shift | every chain shifts at 10 ns | 16 of 16 chains on the final netlist, with the reordered chain list | `check-scan`, route-5 | met |
| IR drop, power | drop at most 3% | VDD 1.12%, VSS 1.34%; 106.76 mW on the workload | signoff ir and power, route-5 | met, an estimate: the macros have typical-only views |
| Routing check | no router marker, open or short | 39 of 43 items fail | signoff routing, route-5 | missed, in signoff/pending |
| Early sign-off | lock, placement, sdc, constrained, exceptions | PARTIAL, every judged check passes | `make early` on the stitched database (CI) | met |
| DRC | the kit's deck finds nothing | 14 of 17 items fail in 74 of 370 windows (M4 bends and spacing, V4 spacing and more); the width, rectangle and M5 bend rules that the trunk broke in route-3 pass | signoff drc, route-5 | missed, in signoff/pending |
| Structure | no unlisted constant output or unread input | 12 constant and 25 unread AXI pins, all listed under [[allow]] by the interface's sections 1.5 and 5 | signoff structure, route-5 | met |
| Record | the main figures within 2% of runs/signoff.csv | 17 figures written by the route-5 run (`--record`) | signoff record | written, compared from the next run on |
| Hand-off views | GDS, LEF, Liberty SS and FF, netlists, SPEF, SDC for func and shift | all 9 written (Liberty at SS and FF each in a session of its own); `make check-views` 27 checks, 0 failures, and `check-views-fails` refuses its two bad folders | `make views`, route-5 | written |

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | plan.rst (the specification), interface.rst (ports, formats, registers), design_review.rst, model.rst |
| rtl/ | the RTL, one module per file |
| tb/ | the testbench and its reference model |
| model/ | Murphi models of the link (`make model`) and the project's own macro models under model/macros |
| constraints/ | lmb_func.sdc and lmb_shift.sdc |
| flow/ | one Yosys or OpenROAD script per stage, settings in flow/config.mk |
| signoff/ | the sign-off configuration and the locked limits |
| runs/ | runs.csv and a record of each run that decided something |
| tests/ | unit benches, the write FIFO depth test, the four-state check, the floorplan check, the scan shift simulation (scan/), the own layout checks (checks/) and their bad inputs (cases/), the sign-off driver and CI steps |

## Tools

The project needs the machine's `signoff` command (the sign-off), Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout and the ASAP7
platform of OpenROAD-flow-scripts ($FLOW_HOME). `make model` also needs rumur
(`apt-get install rumur`), and stops with a message when it is missing.

## Commands

| Command | What it does |
|---|---|
| `.ci/run` | the test command: runs `make ci` (tests/ci.sh), whose steps are listed below |
| `make synth floorplan scan pdn place stitch` | synthesis and the flow to the stitched scan chains, each stage saved as build/lmb/STAGE.odb |
| `make cts hold grt route eco final gds` | clock trees, shift-mode hold repair, global and detailed routing, the ECO stage on the routed database, extraction and the GDS |
| `make signoff` | everything above, then `signoff run signoff/lmb.toml` and every own check beside its bad input (tests/signoff.sh) |
| `make signoff SIGNOFF_ARGS=--record` | the same, and the run's main figures written to runs/signoff.csv (to be committed after a change that moves them) |
| `make views` | the hand-off views in build/lmb/views: GDS, LEF, Liberty at SS and FF, netlists, SPEF, SDC for func and shift |
| `make report picture picture-final` | reports of the placed design and the pictures of the placed and routed block |
| `make early` | `signoff run signoff/lmb.toml --early build/lmb/stitch.odb` |
| `make check-floorplan` | holds the placed design and the flow settings to the floorplan targets |
| `make model` | the Murphi model checks, outside CI |

The own checks are `check-clocks` (insertion delay, port-register skew,
offsets), `offset-table`, `check-hold-area`, `check-vt`, `check-outline`,
`check-scan` (shift simulation of every chain on the final netlist at 10 ns),
`check-scan-trace` and `check-stitch-fails` (the chains traced through the
database) and `xcheck` (the four-state simulation). Each has a `-fails` twin
that builds a bad input and passes only when the check refuses it.

CI (`make ci`) runs `signoff run signoff/lmb.toml --only
lock,design,bench,coverage,mutants`, the unit benches, the write FIFO depth
test at depths 6, 7 and 8, the four-state check, the flow through placement
and scan stitching, the early sign-off on the stitched database, and the
floorplan check together with its failing case. It ends with a line
`ci: N passed, N failed`. A run on a clean clone of commit `fa2020a` with
an empty HOME passed all 13 steps in about 59 minutes beside the sign-off
run, most of it in synthesis and placement (34 minutes) and the depth test
(15 minutes). The later commits change records, documents, signoff/pending
rows of checks that CI does not run, and a flow/scan.mk target that CI does
not run.

Stages are redone when the content of their inputs changes: each stage keeps
a key file with the hashes of its inputs and settings. build/ should be a link
to a folder outside the checkout (for example under /var/cache), but works as
a plain folder too.

## RTL freeze

The RTL is frozen at commit `cb6c762`. From here an RTL change needs a reason
from a report, a review or a failing test. The floorplan of that RTL
(build/lmb/floorplan.odb, checked by `make check-outline`) gives the
following figures.

| Figure | Value |
|---|---|
| Standard cell area after synthesis | 9,861 um2 |
| Macro area (10 macros) | 7,607 um2 |
| Starting utilization | 51.8% (52% asked, rounded to whole rows and sites) |
| Core | 367.25 x 91.80 um (4.00:1), 33,713 um2 |
| Die | 369.41 x 93.96 um, 34,710 um2 |

## Open items

- Detailed routing runs one pass. Run route-5's pass left 28,148 router
  markers (M2 end-of-line keep-out 8,115, rechecks on M2 and M3 7,604),
  spread over the logic area, and the GDS trace finds 1,177 shorts. Run
  route-4 removed 5,700 hold buffers from the same placement and its pass
  still left 29,266 markers, so the markers do not come from the hold
  buffers. The router's second pass runs at about 80 minutes on 12 threads,
  so a clean route needs either several hours of routing or a placement and
  layer setup that leaves the first pass far fewer markers.
- The ECO stage is held off (threshold -1000 ps). Route-5's misses that it
  would repair: setup -54.6 ps (179 endpoints), hold -7.0 ps at FF in func
  mode (12 endpoints) and -15.6 ps in shift mode (163), 268 slew misses. A
  trial of the stage on a copy of route-5's routed database
  (runs/eco-trial-1.rst) repaired to -2.3 ps setup and -0.9 ps hold by the
  repairer's estimate (410 cells), but the router stopped on register pins
  without access points (DRT-1231) in each round: the retry destroyed
  those nets' wires and routed again, the second round stopped on five
  other pins, and the trial was stopped by hand in the third. Every round
  redoes the whole first pass, because the routed database carries its
  markers everywhere.
- Setup misses by 54.6 ps at SS on the data and address pins of write buffer
  macro B, from the write buffer queue registers (179 endpoints, -3.327 ns
  in all, against route-3's 157 and -2.431 ns); the cause is not diagnosed
  yet. The write buffer macros, whose clock is hung on an early tap for
  their -50 ps offset, ended at most 25.5 ps from the mean on the routed
  database, 63.7 ps from that target (`check-clocks`), although route-5
  chose their taps after the local trees' balance. The port 0 queue RFs'
  read enables, route-3's worst paths, meet since the link TX acknowledge
  registers are clocked early (20.5 ps from their -80 ps target).
- That early clock puts u_link_tx.acked_seq_q[0], which signoff counts as
  a port register, 53.1 ps ahead of core_clk's mean register arrival at SS,
  against 50 ps (signoff clocks). The project's own port-skew check gives
  at most 15.2 ps from the mean for the link TX port registers, so its set
  of port registers leaves that register out; why the two sets differ was
  not examined, and signoff's figure stands. Leaving the register out of
  the offset, or an offset of about -45 ps for it, would meet both.
- 268 pins miss the 320 ps slew limit at SS; the worst, 526.5 ps, is chain
  1's first SI pin, at the end of a 290 um net from the scan_in[1] port
  buffer on the west edge. Freeing the test pins from case analysis at
  global route (4461540) did not mend it. In a scratch session on route-5's
  global-route database repair_design buffered that net (198 ps); in the
  flow, setup repair runs after it at global route and removed 8 buffers,
  and no electrical repair follows. The stitch also gives chains to the
  scan_in ports in order, not by distance, so chain 1 starts far from its
  port. Neither is changed yet.
- Insertion delay misses the 350 ps limit (signoff/pending); the latest
  local trees sit behind the clock gates and the balance aims at their 90th
  percentile. Clock slew misses 60 ps on 31 leaf pins at TT.
- The trunk rule keeps double spacing at the layers' minimum width, where
  the plan asked for non-default width too: double width is an even
  multiple of the minimum, which the kit's deck bars, and wide trunk wires
  broke its bend and rectangle rules (plan, section 8.1).
- flow/scan_stitch.tcl repeats its nearest-flop search in two procedures of
  the reorder (`duplicates` finds the six lines); it is left as run, so that
  the committed flow is the one that made route-5.
- The block carries no decap cells: the kit's decap cells draw M1 inside
  and are not placed after routing.
- A RESTART that the host sent before a dfi reset, and that is decoded after
  the reset, ends the fence that the reset set. A reset count carried in
  RESTART would close this; the specification does not have one yet.
- A codeword that read release has started when a dfi reset cuts its burst
  short is finished from the queue rows it has, so its last beats are stale
  and still go out as DATA. No bench case covers it yet.
- A write beat missing at its due cycle, which the timing proof of plan 6.2
  rules out, would only raise an RTL assertion and misalign the rest of that
  burst.
- At depth 6 the write lead of 10 leaves the FIFO exactly full in the worst
  case (plan 6.2), so the margin against an early beat is nil there.
- Four mutants survive (27 of 30 and 19 of 20 are caught); the bench found no
  pin that changes for three of them, and the fourth only moves the fence by a
  cycle, which the specification does not bound.
- Size is 45% over the plan's estimate of 50,000 instances, within the
  100,000 ceiling. WRITE_FIFO_DEPTH stays at 6, the depth nearest the plan's
  size.
- The own-check targets in flow/checks.mk depend on the database they read,
  so running one on an older database rebuilds the flow up to it.
- The protocol models ran beside the link RTL rather than before it; the one
  fault they found (no repeated ack) was fixed in the RTL afterwards.
