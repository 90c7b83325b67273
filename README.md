# Leafhopper-LMB

Leafhopper-LMB (`lmb`) is the lockstep memory buffer of a DDR5 buffer chip.
It terminates the host link (256-bit PHY, 128-byte flits, CRC-32, go-back-N
replay) and executes the host's DRAM commands on two lockstep DDR5-4000 ports
through DFI 5.0, with a codeword of 128 bytes plus 32 check bytes split across
both ports in one BL16 burst. It is one flat block in ASAP7 at 1.0 GHz with
four clocks (core_clk, dfi_clk, cfg_clk, scan_clk), about 73,000 cells and 10
SRAM macros, implemented with the team's own Yosys and OpenROAD Tcl.

![Placed lmb](doc/images/lmb_place.png)

The picture is the placed design of run place-3 (runs/place-first.rst), drawn
by `make picture` (flow/picture.py) and scaled to 1600 pixels. It shows the
queue RFs at both ends of the south edge, the write buffer macros at
mid-length, the replay RAMs upright in the TX half and the pins in red.

## Status

The block has a specification, RTL of every unit at full size, a passing
self-checking testbench, model-checked link protocol, constraints for both
modes and a flow through placement with timing met at SS. It is not signed
off: clock tree, routing, GDS and the full sign-off run are the next work.
The bench, coverage and mutant figures come from commit `c686c5c`. The flow
figures come from run place-3 (runs/runs.csv), made on the RTL of commit
`c738dc1` (unchanged since) with the flow of commit `9cfa521`. A CI run of
the same RTL and flow from a clean clone ended placement at +11.8 ps on
core_clk, so the figure moves by a few picoseconds between runs.

The following table gives each target against its measured figure.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Sustained reads | at most 6.0 core cycles per codeword | 6.0 | signoff bench, workload | met |
| Sustained writes | at most 6.0 core cycles per codeword | 6.0 | signoff bench, workload | met |
| Read latency | at most 15 core cycles | 11 (13 with a slow dfi_clk) | signoff bench, workload and skew | met |
| Size | about 50,000 instances, ceiling 100,000 | 72,860 cells after synthesis, 77,242 placed | synth-first, place-3 | under the ceiling, 46% over the plan |
| Setup at SS, placed, ideal clocks | WNS no worse than -50 ps (core, dfi), -100 ps (cfg) | +17.1 ps core, +119.1 ps dfi, +243.4 ps cfg, TNS 0 | place-3 | met |
| Hold at SS, placed, ideal clocks | no negative slack | +17.6 ps | place-3 | met before the tree |
| Outline | 4:1 at 52% starting utilization | 367.25 x 91.80 um core, 51.9% | place-3 | met |
| Vt mix | SLVT at most 28% of cells | 14.5% placed | place-3 | met at placement |
| Routing layers | M1 to M7 | flow limited to M2 to M7 | flow settings, check-floorplan | set |
| Bench, sign-off | all runs pass | 17 of 17 items | signoff --only bench | met |
| Coverage | 90% of lines and branches | 99.0% of lines, 96.7% of branches | signoff --only coverage | met |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | signoff --only mutants | met |
| Early sign-off on the placed database | lock, sdc, constrained, exceptions, taps | PARTIAL, every judged check passes | make early | met |
| Uncertainty, port budgets, derates | as the limits file | judged by signoff sdc | make early | met |
| Insertion delay, skew, offsets | 350 ps, 80 ps, 150 ps | not built yet | | open |
| Hold buffers | under 10% of cell area | not built yet | | open |
| Static IR drop | 3% per rail | not run yet | | open |
| Timing with parasitics, both modes, SS and FF | no negative slack | not run yet | | open |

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
| tests/ | unit benches, the write FIFO depth test, the four-state check, the floorplan check, CI steps |

## Tools

The project needs the machine's `signoff` command (the sign-off), Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout and the ASAP7
platform of OpenROAD-flow-scripts ($FLOW_HOME). `make model` also needs rumur
(`apt-get install rumur`), and stops with a message when it is missing.

## Commands

| Command | What it does |
|---|---|
| `.ci/run` | the test command: runs `make ci` (tests/ci.sh), whose steps are listed below |
| `make synth floorplan scan pdn place` | the flow stages, each saved as build/lmb/STAGE.odb (synthesis writes synth.v) |
| `make report picture` | timing, congestion and area reports of the placed design, and its picture |
| `make early` | `signoff run signoff/lmb.toml --early build/lmb/place.odb` |
| `make check-floorplan` | holds the placed design and the flow settings to the floorplan and scan targets |
| `make model` | the Murphi model checks, outside CI |

CI (`make ci`) runs `signoff run signoff/lmb.toml --only lock,design,bench`,
the unit benches, the write FIFO depth test at depths 6, 7 and 8, the
four-state check, the flow through placement, the early sign-off on the
placed database, and the floorplan check together with its failing case. It
ends with a line `ci: N passed, N failed`. A run on a clean clone with an empty
HOME passed all 12 steps in about 45 minutes, most of it in synthesis and
placement (18 minutes) and the depth test (10).

Stages are redone when the content of their inputs changes: each stage keeps
a key file with the hashes of its inputs and settings. build/ should be a link
to a folder outside the checkout (for example under /var/cache), but works as
a plain folder too.

## Open items

- The crossing check (run on the placed database, runs/crossings-first.rst)
  finds the write fetch slot only flagged valid by its synchronized toggle;
  capturing it with the toggle as enable is the next RTL change, and it moves
  the write lead derivation of plan 6.2 by one cycle.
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
- Clock tree, routing, ECO stage, GDS and the full sign-off in both modes are
  not built yet, so insertion delay, skew, hold buffers, IR drop and timing
  with parasitics are unmeasured.
- Scan flops are swapped but the 16 chains are not stitched yet.
- Size is 46% over the plan's estimate of 50,000 instances, within the
  100,000 ceiling. WRITE_FIFO_DEPTH stays at 6, the depth nearest the plan's
  size.
- The protocol models ran beside the link RTL rather than before it; the one
  fault they found (no repeated ack) was fixed in the RTL afterwards.
