# Leafhopper-LMB

Leafhopper-LMB (`lmb`) is the lockstep memory buffer of a DDR5 buffer chip.
It terminates the host link (256-bit PHY, 128-byte flits, CRC-32, go-back-N
replay) and executes the host's DRAM commands on two lockstep DDR5-4000 ports
through DFI 5.0, with a codeword of 128 bytes plus 32 check bytes split across
both ports in one BL16 burst. It is one flat block in ASAP7 at 1.0 GHz with
four clocks (core_clk, dfi_clk, cfg_clk, scan_clk), about 72,000 cells and 10
SRAM macros, implemented with the team's own Yosys and OpenROAD Tcl.

![lmb after detailed routing](doc/images/lmb_route.png)

The picture is run route-13 after detailed routing (runs/route-13.rst),
drawn by flow/picture.py from the final DEF (`make picture-final`), with its
wires. It shows the queue RFs at both ends of the south edge, the write
buffer macros at mid-length, the replay RAMs upright in the TX half and the
pins in red. The picture of run route-1 at global routing is
doc/images/lmb_grt.png, and the placed picture of run place-3 is
doc/images/lmb_place.png.

## Status

The block reaches GDS by `make signoff` from a clean checkout, which also
runs the whole sign-off and the project's own checks. Run route-13
(runs/route-13.rst) did so in one run on a clean clone of commit
`97d0913` (the committed flow; later commits change records, documents,
signoff/pending and the picture): `make signoff NUM=8
SIGNOFF_ARGS=--record` took 2 h 24 min on this machine, 1 h 50 min of it
to the GDS, then `make views NUM=8` wrote the hand-off views.

Against route-12, the flow gives each macro clock pin a clock buffer of its
own, repairs shift hold at the hold stage with a 10 ps margin, and repairs
at global route under a fanout limit of 64. Detailed routing ran passes 0
to 6 and ended with no marker (22,717 after pass 0), in 60 minutes on 14
threads. The ECO stage swaps threshold flavours only (ECO_MODE vt): the
kit draws a cell's SL, L and R flavours with the same outline and pins, so
the routed wires and their extracted parasitics stay valid and nothing is
rerouted. In route-13 it took setup from -30.9 ps to -7.3 ps, removed the
5 slew misses of its view, and left one shift hold endpoint at -1.4 ps at
FF.

`signoff run signoff/lmb.toml --record` ran in full, both modes at every
corner, on route-13's GDS and ended `SIGNOFF FAIL lmb (not signed off): 24
passed; failed: slack, clocks, electrical; not applicable: lock, frozen,
antenna, rebuilt, levels, faults, record` (the clone sat outside the
project's folder, where no lock lies beside it; `--only lock` in the
working checkout passes, runs/route-13.rst section 2). Data slew and clock slew now
pass at every corner (electrical and clocks failed only on route-12's
pending rows for them, which had nothing left under them), func hold
passes at every corner, the routing check finds no marker, open or short,
and DRC and LVS pass. signoff/pending was then rewritten for route-13, and
`signoff run signoff/lmb.toml --only slack,electrical,clocks` on
route-13's build gave the result in runs/route-13.rst, section 5. The
block is not signed off: func setup misses by 7.2 ps at SS on one path
(scan_in[13] into chain 13's first flop, 338 um from its port), shift-mode
hold by 1.4 ps at FF on one endpoint (a dfi1_rddata port path), and
insertion delay misses its own target.

The bench, coverage and mutant figures were measured again in the full
run (RTL of `4754c51`). The layout and timing figures come from run
route-13 unless the row names another run.

The following table gives each target against its measured figure. Timing
figures are signoff's, on the extracted final database, at SS for setup and
FF for hold unless noted.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Sustained reads | at most 6.0 core cycles per codeword | 6.0 | signoff bench, workload | met |
| Sustained writes | at most 6.0 core cycles per codeword | 6.0 | signoff bench, workload | met |
| Read latency | at most 15 core cycles | 11 (13 with a slow dfi_clk) | signoff bench, workload and skew | met |
| Bench, coverage, mutants | all runs; 90% lines and branches; 26/30 and 14/20 | 17 of 17 items; 99.0% and 96.7%; 27/30 and 19/20 | signoff (CI and the full runs on route-12 and route-13) | met |
| Crossings | every crossing listed with its structure | every crossing in func mode under an entry; the chain ends that reach scan_out from the dfi_clk tree listed as scheme other (not verified by the tool) | signoff full run, route-13 (6 of 6 items) | met |
| Size | about 50,000 instances, ceiling 100,000 | 71,667 cells in the synthesized netlist; 13,116 um2 of cells at the final stage | signoff size, route-13 | under the ceiling, 43% over the plan |
| Outline | 4:1 at 52% starting utilization | 4.00:1, 51.8% | `make check-outline`, route-13 | met |
| Scan chains | 16, balanced within one flop | 16 of 871 or 872 flops, 2 lockup latches; reordered by clock leaf after the tree; no chain ends on an early-clocked register | route-13, tree stage | met |
| Setup, func | no negative slack | -7.2 ps at SS (1 endpoint: scan_in[13] into chain 13's first SI); TT +85.8 ps and FF +139.2 ps pass | signoff, route-13 | missed, in signoff/pending |
| Hold, func | no negative slack | every corner passes (+3.5 ps at FF) | signoff, route-13 | met |
| Hold, shift | no negative slack | -1.4 ps at FF (1 endpoint, dfi1_rddata[151] into u_read_align.g_capture[1].in_data_q[151]); SS and TT pass | signoff, route-13 | missed, in signoff/pending |
| Slew | at most 320 ps | every corner passes, worst 310.4 ps at SS (298.1 ps at FF) | signoff, route-13 | met |
| Global route | no overflow | 0 | route-13 | met |
| Detailed route | no marker, no open or short | 0 markers after pass 6; no short in the GDS trace (lvs) | route-13, signoff routing and lvs | met |
| Insertion delay | at most 350 ps at the latest sink | 440.3 ps core_clk, 443.8 ps dfi_clk (nominal 387.0 and 393.2 ps) | `check-clocks`, route-13 final (SPEF) | missed, in signoff/pending |
| Port-register skew | at most 80 ps per interface, 50 ps from the mean | signoff: every clock passes (dfi_clk 47.6 ps at SS against 50); own check: skew at most 59.5 ps (dfi1), but the dfi1 port registers' mean lies 50.6 ps from dfi_clk's nominal against 50 | signoff clocks and `check-clocks`, route-13 | own check missed by 0.6 ps, in signoff/pending |
| Scheduled offsets | within 150 ps of nominal, on target within 30 ps | write buffer macro A 21.0 ps from its -50 ps target, macro B 21.0 ps from its target (0), link TX acknowledge registers 22.7 ps from their -80 ps target; all within 58.3 ps of nominal | `check-clocks`, route-13 final | met |
| Clock slew | at most 60 ps at TT | no clock pin over, worst 56.0 ps | signoff clocks, route-13 | met |
| Hold buffers | under 10% of cell area | 5.98% (7,688 buffers) | `check-hold-area`, route-13 final | met |
| Vt mix | SLVT at most 28% of cells | 17.2% (14,492 cells) | `check-vt`, route-13 final | met |
| Gate-level simulation | bench passes on both netlists | 22 of 22 items | signoff gatesim, route-13 | met |
| Equivalence | final netlist equals the synthesized one | 6 of 6 items (scan held off) | signoff equiv, route-13 | met |
| RTL match | final netlist matches the RTL | 7 of 7 items | signoff rtl, route-13 | met |
| Scan shift | every chain shifts at 10 ns | 16 of 16 chains on the final netlist | `check-scan`, route-13 | met |
| IR drop, power | drop at most 3% | VDD 1.83%, VSS 1.02%; 107.9 mW on the workload | signoff ir and power, route-13 | met, an estimate: the macros have typical-only views |
| Routing check | no router marker, open or short | 6 of 6 items | signoff routing, route-13 | met |
| Early sign-off | lock, placement, sdc, constrained, exceptions | PARTIAL, every judged check passes | `make early` on the stitched database (CI) | met |
| DRC | the kit's deck finds nothing | every judged rule passes on the 76 of 380 windows the deck ran | signoff drc, route-13 | met on the windows run |
| Structure | no unlisted constant output or unread input | the constant and unread AXI pins are all listed under [[allow]] by the interface's sections 1.5 and 5 | signoff structure, route-13 | met |
| Record | the main figures within 2% of runs/signoff.csv | 17 figures written by route-13's run (`--record`) | signoff record | written |
| Hand-off views | GDS, LEF, Liberty SS and FF, netlists, SPEF, SDC for func and shift | all 9 written (Liberty at SS and FF each in a session of its own); `make check-views` 27 checks, 0 failures, and `check-views-fails` refuses its two bad folders | `make views`, route-13 | written |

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
| `make cts hold grt route eco final gds` | clock trees, shift-mode hold repair, global and detailed routing, the ECO stage on the routed database (threshold swaps, no reroute), extraction and the GDS |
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
`ci: N passed, N failed`. A run on a clean clone of commit `96598b5` with
an empty HOME passed all 13 steps in about 49 minutes, beside run route-8's
`make signoff`, most of it in synthesis and placement (25 minutes) and the
depth test (13 minutes). A second run, on a clean clone of commit
`a02c1d1` (the records and documents of run route-8 on top), also passed
all 13 steps. A third, on a clean clone of commit `a2f7f9d` (run
route-9's flow), passed all 13 steps in about 47 minutes, beside route-9's
sign-off recheck and views. A fourth, on a clean clone of commit
`3f40c71` (the ECO stage's scripts, held off), passed all 13 steps in
about 44 minutes, beside the runs of runs/route-10.rst section 6; the
later commits change records, documents and the ECO stage's scripts,
which CI does not run. A fifth, on a clean clone of commit `dc7d2ab`
(route-12's flow and route-11's record), passed all 13 steps in about 29
minutes on this machine, beside route-12's ECO stage and sign-off. A
sixth, on a clean clone of commit `97d0913` (route-13's flow), passed all
13 steps in 22 minutes, beside route-13's global and detailed routing.

Stages are redone when the content of their inputs changes: each stage keeps
a key file with the hashes of its inputs and settings. build/ should be a link
to a folder outside the checkout (for example under /var/cache), but works as
a plain folder too.

## RTL freeze

The RTL was frozen at commit `cb6c762`. From there an RTL change needs a
reason from a report, a review or a failing test. One has been made since:
commit `4754c51` declares u_cmd_path.line_slot_q as a packed array, because
signoff's rtl check on run route-5 found 10 of 14,023 registers whose next
states differ from the RTL (line_slot_q[1][0..4]) and netlist bits
line_slot_q[0][5..7] without an RTL partner: synthesis had made the unpacked
array a memory (runs/route-6.rst). The same commit bars nine masters in
synthesis for their pin access, so the outline moved with the new netlist.
The floorplan of `4754c51` (build/lmb/floorplan.odb, checked by `make
check-outline`) gives the following figures.

| Figure | Value |
|---|---|
| Standard cell area after synthesis | 10,066 um2 (9,861 at `cb6c762`) |
| Macro area (10 macros) | 7,607 um2 |
| Starting utilization | 51.8% (52% asked, rounded to whole rows and sites) |
| Core | 369.36 x 92.34 um (4.00:1), 34,107 um2 (367.25 x 91.80 at `cb6c762`) |
| Die | 371.52 x 94.50 um, 35,109 um2 (369.41 x 93.96 at `cb6c762`) |

## Open items

- Func setup misses by 7.2 ps at SS on one path (route-13): scan_in[13]
  into chain 13's first flop, u_read_align.g_capture[1].in_data_q[60]/SI,
  338 um east of its port. The stitch gives chains to the scan_in ports in
  index order, not by distance; the port budget counts from the clock's
  mean arrival, and the last 210 um after the repeater cost 84.6 ps. The
  ECO stage adds no repeater. In route-12 the same path was the worst
  func path at TT and FF (+121.4 and +169.6 ps), not at SS.
- Shift-mode hold misses by 1.4 ps at FF on one endpoint (route-13):
  dfi1_rddata[151] into u_read_align.g_capture[1].in_data_q[151]/D. Every
  cell on the path is already of the slowest flavour, and the ECO stage
  adds no cell. The hold stage repairs shift hold once, at placement
  parasitics, with a 10 ps margin (route-12 had 5 ps and 7 endpoints at
  -4.1 ps).
- The ECO stage's reroute mode (ECO_MODE reroute) is kept but not used:
  in run route-10 its router round took a whole first pass (37 minutes on
  the machine of that run) for 700 touched nets and restarted on pins
  without access points (DRT-1231). Earlier trials: runs/eco-trial-1.rst,
  runs/eco-trial-2.rst, runs/route-10.rst.
- In a session that has made threshold swaps, OpenSTA's kept worst slack
  read -1,155.0 ps where a new session read -138.4 ps, and shift hold
  slacks read after swaps drifted from a new session's (13 against 24
  endpoints under 0 ps); runs/route-11.rst, sections 2 and 4. The ECO
  stage reports its figures after the swaps by a path search, runs its
  shift repair twice in new sessions, and the final stage and sign-off
  read the result afresh.
- The shift repair guards func setup with the func session's table of
  slack and slow arc delay per pin, and an estimate of each swap's cost at
  the slow corner (1.5 times the fast corner's relative increase); the
  final stage's func timing and sign-off are the check of that estimate
  (route-12: setup +5.9 ps; route-13: -7.3 ps after the func session and
  -7.3 ps at the final stage).
- The hold stage and the ECO stage read the shift SDC with the case
  analysis on scan_en skipped (flow/shift_sdc.tcl): the kit's clock gate
  carries a condition on its clock arc that, with SE held at 1, stops the
  clock in OpenSTA, and the port budgets' reference pin is chosen when the
  SDC is read. Sign-off's session times the gated registers (its copy of
  the kit's sequential Liberty has no condition on that arc); see
  runs/route-11.rst, section 4.
- The func session's hold repair for shift-mode items measures the delay it
  adds in func mode, where a register's D pin often has another worst path
  than in shift mode; the shift sessions repair what it leaves.
- Insertion delay misses the 350 ps limit (440.3 ps on core_clk, 443.8 on
  dfi_clk in route-13; signoff/pending). The clocks' nominal arrivals are
  already 387.0 and 393.2 ps: the trunk reaches its taps at about 210 ps at
  SS, the latest local trees sit behind the clock gates, and the balance
  aims at their 90th percentile. The latest sinks are now registers
  (scan_lockup_12_0, u_cmd_path.dfi1_wrdata[144]); in route-12 they were
  queue RF clock pins. The own port check also finds the dfi1 port
  registers' mean 50.6 ps from dfi_clk's nominal (limit 50).
- Route-11's detailed routing, stopped after pass 4, left 28 markers in
  one 1 um cluster among write FIFO 1's local clock roots, clock delay
  cells and clock gates (151.5 to 152.8, 67.8 to 68.2 um). Route-12 and
  route-13 may run to pass 8 and ended clean after pass 6; where their last
  markers lay before that was not read, and the local roots still stand
  close together.
- Setup into write buffer macro B (route-9: -36.6 ps at SS, met in
  route-12 after the threshold swaps): the write data and address nets are
  shared by macros A (pins on its west side) and B (mirrored, pins on its
  east side) and their drivers sit west of both, so each net runs about 90
  um around both macros (route-11's global route: a 172.5 ps last wire
  into wd_in[73]). Left for a later change: the select tree itself
  (registers duplicated per macro, or the select decoded next to each
  macro), turning macro B so its pins face west, or placing its drivers
  between the macros. Earlier trials: runs/offset-trial-1.rst,
  runs/hold-trials.rst.
- The stitch gives chains to the scan_in ports in order, not by distance,
  so some chains start far from their port (route-13's func setup miss is
  one).
- The trunk rule keeps double spacing at the layers' minimum width, where
  the plan asked for non-default width too: double width is an even
  multiple of the minimum, which the kit's deck bars, and wide trunk wires
  broke its bend and rectangle rules (plan, section 8.1).
- flow/scan_stitch.tcl repeats its nearest-flop search in two procedures of
  the reorder (`duplicates` finds the six lines); it is left as run, so that
  the committed flow is the one that made route-7.
- flow/clock_taps.tcl walks a leaf's ancestors in two branches of
  attach_macro_clocks, one for macro pins (with the buffer's stage) and one
  for early registers (`duplicates` finds seven lines of the same shape);
  it is left as run, so that the committed flow is the one that made
  route-13.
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
- Size is 43% over the plan's estimate of 50,000 instances, within the
  100,000 ceiling. WRITE_FIFO_DEPTH stays at 6, the depth nearest the plan's
  size.
- The own-check targets in flow/checks.mk depend on the database they read,
  so running one on an older database rebuilds the flow up to it.
- The protocol models ran beside the link RTL rather than before it; the one
  fault they found (no repeated ack) was fixed in the RTL afterwards.
