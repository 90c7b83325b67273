# Leafhopper-LMB

Leafhopper-LMB (`lmb`) is the lockstep memory buffer of a DDR5 buffer chip.
It terminates the host link (256-bit PHY, 128-byte flits, CRC-32, go-back-N
replay) and executes the host's DRAM commands on two lockstep DDR5-4000 ports
through DFI 5.0, with a codeword of 128 bytes plus 32 check bytes split across
both ports in one BL16 burst. It is one flat block in ASAP7 at 1.0 GHz with
four clocks (core_clk, dfi_clk, cfg_clk, scan_clk), about 73,000 cells and 10
SRAM macros, implemented with the team's own Yosys and OpenROAD Tcl.

![lmb after detailed routing](doc/images/lmb_route.png)

The picture is run route-3 after detailed routing (runs/route-3.rst), drawn
by flow/picture.py from the final DEF (`make picture-final`), with its
wires. It shows the queue RFs at both ends of the south edge, the write
buffer macros at mid-length, the replay RAMs upright in the TX half and the
pins in red. The picture of run route-1 at global routing is
doc/images/lmb_grt.png, and the placed picture of run place-3 is
doc/images/lmb_place.png.

## Status

The block reaches GDS from a clean checkout by `make signoff`, which also
runs the whole sign-off and the project's own checks. Run route-3
(runs/route-3.rst) took it there with the flow of commit `6ae42d1`: placed
at density 0.65, stitched, clock trees, shift-mode hold, global routing
with no overflow, one pass of detailed routing (29,081 router markers left),
the ECO stage held off (it passes the routed database through), extraction
and the KLayout GDS. `signoff run signoff/lmb.toml` ran in full, both modes
at every corner, on that GDS. The block is not signed off: the misses below
stand in signoff/pending, each with its figure. The run's last line was
`SIGNOFF FAIL lmb (not signed off): 19 passed; failed: rtl, structure,
crossings, routing, drc, lvs, slack, clocks, electrical, record`; the
pending rows were written after it.

The bench, coverage and mutant figures come from commit `cb6c762` (RTL
unchanged since) and were measured again in the full run. The layout and
timing figures come from run route-3, whose stages ran with the flow of
`f2530c0` up to global routing, `336da85` for detailed routing and
`6ae42d1` for the ECO and final stages (the commits in between changed only
later stages). Figures marked route-1 are from runs/route-first.rst.

The following table gives each target against its measured figure. Timing
figures are signoff's, on the extracted final database, at SS for setup and
FF for hold unless noted.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Sustained reads | at most 6.0 core cycles per codeword | 6.0 | signoff bench, workload | met |
| Sustained writes | at most 6.0 core cycles per codeword | 6.0 | signoff bench, workload | met |
| Read latency | at most 15 core cycles | 11 (13 with a slow dfi_clk) | signoff bench, workload and skew | met |
| Bench, coverage, mutants | all runs; 90% lines and branches; 26/30 and 14/20 | 17 of 17 items; 99.0% and 96.7%; 27/30 and 19/20 | signoff (CI and the full run) | met |
| Crossings | every crossing listed with its structure | 3 unlisted in func mode: dfi_clk chain ends to scan_out ports timed on core_clk | signoff full run, route-3 | missed, in signoff/pending |
| Size | about 50,000 instances, ceiling 100,000 | 72,275 cells in the synthesized netlist; 12,426 um2 of cells at the final stage | signoff size and placement, route-3 | under the ceiling, 45% over the plan |
| Outline | 4:1 at 52% starting utilization | 367.25 x 91.80 um core (4.001:1), 51.8% | `make check-outline` | met |
| Scan chains | 16, balanced within one flop | 16 of 871 or 872 flops, 2 lockup latches | route-3, stitch stage | met |
| Setup, func | no negative slack | WNS -82.2 ps, 157 endpoints, -2.431 ns in all (port 0 queue RF read enables) | signoff, route-3 | missed, in signoff/pending |
| Hold, func | no negative slack | -32.3 ps at FF (495 endpoints), -17.8 at TT, -7.6 at SS | signoff, route-3 | missed, in signoff/pending |
| Hold, shift | no negative slack | -33.7 ps at FF (725 endpoints) | signoff, route-3 | missed, in signoff/pending |
| Slew | at most 320 ps | 222 pins over at SS, worst 536.6 ps (a scan-in pin) | signoff, route-3 | missed, in signoff/pending |
| Global route | no overflow | 0 | route-3 | met |
| Detailed route | no marker, no open or short | 29,081 router markers after one pass; 1,150 shorts in the GDS trace | route-3, signoff routing and lvs | missed, in signoff/pending |
| Insertion delay | at most 350 ps at the latest sink | 426.7 ps core_clk, 401.7 ps dfi_clk | `check-clocks`, route-3 final (SPEF) | missed, in signoff/pending |
| Port-register skew | at most 80 ps per interface, 50 ps from the mean | 16.9, 10.9, 25.6, 38.2, 5.0 ps; at most 26.9 ps from the mean | `check-clocks`, route-3 final | met |
| Scheduled offsets | within 150 ps of nominal, on target within 30 ps | write buffer macros 16.8 ps from nominal, 53.7 ps from their -50 ps target | `check-clocks`, route-3 final | target missed, in signoff/pending |
| Other sinks | within 150 ps of nominal | at most 63.4 ps | `check-clocks`, route-3 final | met |
| Clock slew | at most 60 ps at TT | 32 of 13,943 clock pins over, worst 78.5 ps | signoff clocks, route-3 | missed, in signoff/pending |
| Hold buffers | under 10% of cell area | 6.8% (8,266 buffers, 843.6 um2) | `check-hold-area`, route-3 final | met |
| Vt mix | SLVT at most 28% of cells | 15.6% | `check-vt`, route-3 final | met |
| Gate-level simulation | bench passes on both netlists | 22 of 22 items | signoff gatesim, route-3 | met |
| Equivalence | final netlist equals the synthesized one | 6 of 6 items (scan held off) | signoff equiv, route-3 | met |
| RTL match | final netlist matches the RTL | 5 of 6 items: 10 registers of u_cmd_path.line_slot_q differ, by names of an unpacked array | signoff rtl, route-3 | missed, in signoff/pending |
| Scan shift | every chain shifts at 10 ns | 16 of 16 chains on the final netlist | `check-scan`, route-3 | met |
| IR drop, power | drop at most 3% | VDD 1.12%, VSS 1.34%; 106.77 mW on the workload | signoff ir and power, route-3 | met, an estimate: the macros have typical-only views |
| Routing check | no router marker, open or short | 43 of 47 items fail | signoff routing, route-3 | missed, in signoff/pending |
| Early sign-off | lock, placement, sdc, constrained, exceptions | PARTIAL, every judged check passes | `make early` on the stitched database (CI) | met |
| DRC | the kit's deck finds nothing | 19 of 22 rule groups fail in 74 of 370 windows | signoff drc, route-3 | missed, in signoff/pending |
| Structure | no unlisted constant output or unread input | 12 constant AXI outputs and 25 unread AXI inputs that the interface defines, not yet listed under [[allow]] | signoff structure, route-3 | missed, in signoff/pending |
| Hand-off views | GDS, LEF, Liberty SS and FF, netlists, SPEF, SDC for func and shift | all 9 written; `make check-views` 27 checks, 0 failures | `make views`, route-3 | written |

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
`ci: N passed, N failed`. A run on a clean clone of commit `f141006` (the
CI steps' inputs are unchanged since) with an empty HOME passed all 13 steps
in about 64 minutes beside the detailed-routing run, most of it in
synthesis and placement (35 minutes) and the depth test (16 minutes).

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

- Detailed routing runs one pass. Run route-3's pass left 29,081 router
  markers (M2 end-of-line keep-out 7,869, rechecks on M2 and M3 7,475),
  spread evenly over the logic area, and the GDS trace finds 1,150 shorts.
  The router's second pass runs at about 80 minutes on 12 threads, and
  route-1's second pass ran at about two hours on 8, so a clean route needs
  either several hours of routing or a placement and layer setup that
  leaves the first pass far fewer markers. The placement density (0.70 to
  0.65) and the M2/M3 global-route adjustments (0.25 to 0.50/0.30) cut the
  first pass's markers by 20% only.
- The ECO stage is held off (threshold -1000 ps). Its round on route-3
  (1,189 cells, 4,823 nets) made the router redo a whole first pass and stop
  on four register pins without access points (DRT-1231). The retry that
  destroys those nets' wires is scripted (fe39d90) but has not run to the
  end, so setup, hold and slew misses stand as routed.
- Setup misses by 82.2 ps at SS on the port 0 queue RFs' read enables, on
  paths of 27 cells from the link TX acknowledge registers across the strip.
  A late clock offset on those RFs would meet them, but the design review
  keeps offsets early only (R12) and the rclk pins already arrive after
  350 ps. Cutting that path in the RTL, from this report line, is the
  remaining fix.
- Hold misses at FF in both modes (495 and 725 endpoints, at most 33.7 ps)
  sit mostly on scan-in pins. The chains, stitched by location before the
  tree is built, pass from one leaf buffer to the next; ordering each chain
  by leaf net after the tree would take most of these paths, and most of
  the 7,538 hold buffers of the tree stage, away.
- Insertion delay misses the 350 ps limit (signoff/pending); the latest
  local trees sit behind the clock gates and the balance aims at their 90th
  percentile.
- The crossings check finds three chains whose last flop is on dfi_clk
  while the functional SDC budgets scan_out against core_clk.
- The structure check lists constant and unread AXI pins that the interface
  specification defines (reserved register bits read 0, bresp is OKAY or
  SLVERR, the low two address bits are ignored); they are not yet listed
  under [[allow]] in signoff/lmb.toml.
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
