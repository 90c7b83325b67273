# Leafhopper-LMB

Leafhopper-LMB (`lmb`) is the lockstep memory buffer of a DDR5 buffer chip.
It terminates the host link (256-bit PHY, 128-byte flits, CRC-32, go-back-N
replay) and executes the host's DRAM commands on two lockstep DDR5-4000 ports
through DFI 5.0, with a codeword of 128 bytes plus 32 check bytes split across
both ports in one BL16 burst. It is one flat block in ASAP7 at 1.0 GHz with
four clocks (core_clk, dfi_clk, cfg_clk, scan_clk), about 72,000 cells and 10
SRAM macros, implemented with the team's own Yosys and OpenROAD Tcl. The
documents in doc/ are the specification, the interface, the design review,
the link models, and for chip integration the integration datasheet and the
scheduled offset table, which go with the hand-off views.

![lmb after detailed routing](doc/images/lmb_route.png)

Run route-14 after detailed routing, with the queue RFs at both ends of the
south edge, the write buffer macros at mid-length, the replay RAMs in the TX
half and the pins in red.

## Targets

The following table gives each target against its measured figure. Timing
figures are sign-off's, on the extracted final database, at SS for setup and
FF for hold unless noted.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Sustained reads | at most 6.0 core cycles per codeword | 6.0 | route-14 (bench, workload) | met |
| Sustained writes | at most 6.0 core cycles per codeword | 6.0 | route-14 (bench, workload) | met |
| Read latency | at most 15 core cycles | 13 (14 with a slow dfi_clk) | route-14 (bench, workload and skew) | met |
| Bench, coverage, mutants | every run; 90% lines and branches; 26/30 and 14/20 | 18 of 18 items; 99.1% and 96.8%; 28/30 and 20/20 | route-14 | met |
| Crossings | every crossing listed with its structure | 6 of 6 items; the chain ends that reach scan_out from the dfi_clk tree listed as scheme other | route-14 | met |
| Size | about 50,000 instances, ceiling 100,000 | 71,882 cells after synthesis; 13,253 um2 of cells at the final stage | route-14 | under the ceiling, the planned size of about 72,000 |
| Outline | 371.52 x 94.50 um die (35,100 to 35,110 um2), 4:1 | 35,109 um2, 4.00:1, 51.9% utilization at the floorplan | route-14 (`check-outline`, signoff goals) | met |
| Scan chains | 16, balanced within one flop | 16 of 872 or 873 flops, 6 lockup latches, U-shaped bands headed by core_clk flops | route-14 | met |
| Setup, func | no negative slack | -38.9 ps at SS on 3 endpoints (next_seq_q into port 0's queue RF read enables); TT +180.7 ps, FF +275.0 ps | route-14 | missed |
| Hold, func | no negative slack | +6.4 ps at FF | route-14 | met |
| Hold, shift | no negative slack | -0.055 ps at FF on 1 endpoint (a synchronizer's first stage); SS and TT pass | route-14 | missed |
| Slew | at most 320 ps | 488.2 ps at SS on one scan step (tag_mem[20][3]/SI), 326.8 ps on one other pin | route-14 | missed |
| Global route | no overflow | 0 | route-14 | met |
| Detailed route | no marker, open or short | 0 router markers after pass 7; the routing check and the deck find 1 M3 corner spacing | route-14 | missed |
| Insertion delay | at most 350 ps at the latest sink | 406.6 ps core_clk, 353.5 ps dfi_clk (means 360.8 and 326.1 ps) | route-14 (`check-clocks`) | missed |
| Port-register skew | 80 ps per interface, 50 ps from the mean | at most 29.9 ps; at most 36.3 ps from the mean | route-14 (`check-clocks`, signoff clocks) | met |
| Scheduled offsets | within 150 ps of nominal, on target within 30 ps | at most 45.9 ps from nominal; macro B 36.2 ps and the acknowledge registers 37.2 ps from target | route-14 (`check-clocks`) | missed |
| Clock slew | at most 60 ps at TT | 59.0 ps | route-14 | met |
| Hold buffers | under 10% of cell area | 6.43% (8,350 buffers) | route-14 (`check-hold-area`) | met |
| Vt mix | SLVT at most 28% of cells | 14.8% (12,608 cells) | route-14 (`check-vt`) | met |
| Gate-level simulation | bench passes on both netlists | 24 of 24 items | route-14 | met |
| Equivalence and RTL match | final netlist equals synthesis and RTL | 6 of 6 and 7 of 7 items | route-14 | met |
| Scan shift | every chain shifts at 10 ns | 16 of 16 chains on the final netlist | route-14 (`check-scan`) | met |
| IR drop | at most 3% per rail | 1.83% (108.1 mW on the workload) | route-14 | met, an estimate (typical-only macros) |
| DRC, LVS | the kit's deck finds nothing; LVS clean | 1 M3.S.6 marker; LVS 7 of 7 | route-14 | DRC missed |
| Hand-off views | GDS, LEF, Liberty SS and FF, netlists, SPEF, SDC for func and shift | all 9; `check-views` 27 checks, 0 failures | route-14 (`make views`) | written |

## Status

The block is not signed off. Run route-14 (runs/route-14.rst) built commit
`5ddc878` from a clean clone beside the project's folder to GDS in 2 h 11
min and ran the whole sign-off and the own checks, and every figure above
comes from it unless its row names another run. Sign-off ended `SIGNOFF FAIL
lmb (not signed off): 24 passed; failed: routing, drc, electrical; open:
slack`, and the own clock check failed on insertion delay and two offsets.
Every miss stands in signoff/pending with its figure and cause. Against
route-13 the run fixed the scan_in setup miss and the dfi1 port hold miss,
brought dfi_clk's latest sink from 443.8 to 353.5 ps and core_clk's from
440.3 to 406.6 ps, and added a release path setup miss, a long scan step's
slew and one M3 spacing marker. The RTL now has the reset count, the
whole-burst release and the bench cases of design review D1, D2 and T1.
Later commits add a bench phase (a RESTART sent during dfi resets of 4 to
123 cycles, which passes on this RTL and ran in CI but not in route-14's
sign-off), let the datasheet generator read the chain report's new columns,
and change records, documents and signoff/pending. The run
history and the full text of earlier open items are in runs/history.rst.

Open items:

- Func setup misses by 38.9 ps at SS from u_link_tx.next_seq_q[3] into
  port 0's queue RF read enables, across the strip: the RFs' read clock
  arrives 81 ps before the launch clock.
- Shift hold misses by 0.055 ps at FF on a synchronizer's first stage
  (u_cmd_path.u_write_sync.stage1[0]).
- One scan step of the bands reaches 488.2 ps of slew, and the ECO stage,
  which only swaps thresholds, adds no buffer.
- One M3 corner spacing between a write buffer clock leaf and row_data[214]
  remains after the router's last clean pass.
- Insertion delay is 406.6 ps (core_clk) and 353.5 ps (dfi_clk) against
  350 ps. The trunk's root nets still detour in detailed routing, core_clk's
  balance target is set by link RX's staging trees, and the macro clock
  buffers land late of their leaf. The budget is in the specification,
  section 8.2, and the trials in runs/clock-15.rst.
- Write buffer macro B ends 36.2 ps and the acknowledge registers 37.2 ps
  from their scheduled offsets (limit 30 ps).
- The block is not released: release 1.0 waits for closure.
- The ECO stage's reroute mode is kept but not used, because its router
  round restarted on pins without access points (DRT-1231) in route-10.
- OpenSTA's slacks drift within a session that has made threshold swaps, so
  the ECO stage reads its results in new sessions.
- The shift repair guards func setup by an estimate of each swap's cost at
  SS, which the final stage and sign-off check.
- The hold and ECO stages read the shift SDC with the case analysis on
  scan_en skipped, because the kit's clock gate stops the clock in OpenSTA
  with SE held at 1.
- The func session's hold repair of shift items measures func-mode delay,
  and the shift sessions repair what it leaves.
- Write FIFO 1's local clock roots stand close together. Route-11 left 28
  markers there, and route-12 and route-13 routed clean after pass 6.
- Setup into write buffer macro B depends on the threshold swaps, because
  the shared write data nets run about 90 um around both macros.
- The clock trunk keeps double spacing at minimum width, because double
  width breaks the kit's width, bend and rectangle rules.
- `duplicates` finds repeated code that was left as it is: a seven-line
  ancestor walk in two branches of attach_macro_clocks (flow/clock_taps.tcl),
  25 lines of table writing shared by tests/checks/hold_report.tcl and
  tests/checks/offset_merge.tcl, the timing session setup of
  flow/clock_breakdown.tcl beside load_timing in tests/checks/common.tcl, the
  two module copies of the miter in tests/equiv/regs_equiv.sv, and rule
  bodies of model/link.m.
- The block carries no decap cells, because the kit's decap cells draw M1.
- A RESTART carries the block's 6-bit reset count (design review T1). The
  host's INIT rule rests on the argument in the interface document and on
  the bench. The link model's fence run takes initialization as one step and
  has no liveness property, a RESTART waiting behind a full error record
  queue is not tested, and 64 or more dfi resets between the header a
  RESTART took its count from and its decode would make a stale RESTART
  look current (accepted). A RESTART sent while dfi_rst_n is low is tested
  for resets of 4 to 123 DFI cycles (stale_restart run).
- Some bench phases of the stale RESTART run were written by the author of
  that RTL change, not independently of it.
- Read release now starts a codeword only with its whole burst present on
  both ports (design review D1), which raised read latency from 11 to 13
  cycles (14 with a slow dfi_clk) against the limit of 15.
- A missing write beat, which the specification's timing proof rules out,
  would only raise an RTL assertion.
- Two mutants survive (28 of 30 and 20 of 20 caught). Survivor 28 is not
  equivalent (`make equiv-mutants`): it moves AXI readiness after a cfg
  reset that overlaps a dfi reset, which the interface does not bound.
  Survivor 22 (a leaked write buffer pool row) is neither proved nor tested.
- Size is 43% over the plan's 50,000 instances, within the 100,000 ceiling.
- An own check on an older database rebuilds the flow up to it.
- The protocol models ran beside the link RTL rather than before it.

## Tools

The project needs the machine's `signoff` command (the sign-off), Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3.11 or later
and the ASAP7 platform of OpenROAD-flow-scripts ($FLOW_HOME). `make model`
also needs rumur (`apt-get install rumur`), and stops with a message when it
is missing.

## Commands

| Command | What it does |
|---|---|
| `.ci/run` | the test command: runs `make ci` (tests/ci.sh) |
| `make synth floorplan scan pdn place stitch` | synthesis and the flow to the stitched scan chains, each stage saved as build/lmb/STAGE.odb |
| `make cts hold grt route eco final gds` | clock trees, shift-mode hold repair, global and detailed routing, the ECO stage (threshold swaps, no reroute), extraction and the GDS |
| `make signoff` | everything above, then `signoff run signoff/lmb.toml` and every own check beside its bad input (tests/signoff.sh) |
| `make signoff SIGNOFF_ARGS=--record` | the same, and the run's main figures written to runs/signoff.csv |
| `make views` | the hand-off views in build/lmb/views |
| `make handoff-docs RUN=NAME` | doc/offsets.rst and the generated blocks of doc/integration.rst from the run's final database (`offset-table`, `hold-report`, `datasheet`) |
| `make report picture picture-final` | reports of the placed design and the pictures of the placed and routed block |
| `make early` | `signoff run signoff/lmb.toml --early build/lmb/stitch.odb` |
| `make check-floorplan` | holds the placed design and the flow settings to the floorplan targets |
| `make model` | the Murphi model checks, outside CI |
| `make clock-breakdown` | insertion delay of core_clk and dfi_clk by tree stage at SS on the final database |
| `make equiv-mutants` | formal equivalence of a surviving mutant's module against the original (fails while survivor 28 is not equivalent) |

The own checks are `check-clocks` (insertion delay, port-register skew,
offsets), `offset-table`, `check-hold-area`, `check-vt`, `check-outline`,
`check-scan` (shift simulation of every chain on the final netlist at 10 ns),
`check-scan-trace` and `check-stitch-fails` (the chains traced through the
database) and `xcheck` (the four-state simulation). Each has a `-fails` twin
that builds a bad input and passes only when the check refuses it.
`hold-report` and its twin run outside `make signoff`.

CI (`make ci`) runs `signoff run signoff/lmb.toml --only
lock,design,bench,coverage,mutants`, the unit benches, the write FIFO depth
test at depths 6, 7 and 8, the four-state check, the flow through placement
and scan stitching, the early sign-off on the stitched database, and the
floorplan check with its failing case.

Stages are redone when the content of their inputs changes: each stage keeps
a key file with the hashes of its inputs and settings. build/ should be a link
to a folder outside the checkout (for example under /var/cache), but works as
a plain folder too.
