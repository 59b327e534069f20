# Mangart-CLN clone engine

`clone_engine` is the clone engine of an all-flash array controller. It turns a
clone of a logical block range into reference-count increments: it walks the
source map through a descriptor cache, adds one to the 16-bit counter of every
shared 16 KiB physical block in six address-interleaved refcount banks, writes
destination records to a ring in memory, and sends what cannot be shared to the
copy DMA as copy descriptors. It is one flat ASAP7 block with 17 SRAM macros at
this bank count, one AXI4 master, a request port, a completion port, a copy
port and a register port on its own clock.

![Routing layers of run E2](runs/run_e2_routing.png)

Run E2's final GDS, routing layers only (`make gds-picture`): M2 blue, M3 red,
M4 green, M5 orange, M6 cyan, M7 violet.

## Targets and results

Each row names the run and commit that gave its figure. Run E is the flow of
commit 9055503 from synthesis to GDS on an empty build folder, without the
timing ECO (`make signoff SKIP_ECO=1 SIGNOFF_FLAGS=--record`), with the RTL of
commit 460d63f. Run E1 is run E's routed database after the first timing ECO
of commit 4a5b0a1 (`runs/timing_eco.rst`), taken to GDS and read by a full
sign-off run in both modes (`runs/signoff_run_e1.txt`). Run E2 is run E1's
routed database after the second ECO round, with the round scripts of commit
23cac4e, taken to GDS and read by sign-off's timing, electrical and layout
checks (`runs/signoff_run_e2.txt`). Commit 9e585bb
changed the synthesis settings and the AXI4 write response register, and
commit 23cac4e the wire estimate, the outline and the ECO's router; no layout
run has these yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Size | about 50,000 instances; sign-off allows 150,000 logic cells in synthesis | size check passes, 144,222 cells in synthesis | run E1, sign-off size |
| SRAM macros | 21 at 8 banks | 17 at 6 banks | same |
| Outline at RTL freeze | 52% utilization, about 1.5:1; die area goal at most 75,200 um2 | core 330.318 x 220.320 um, die 334.638 x 224.640 um at RTL freeze, now fixed in `flow/plan.tcl`; runs E and E1 had a die of 334.314 x 224.640 um (75,100 um2, goal passes) | floorplan of commit 4504e32; run E1, sign-off goals |
| Clock, slow corner, placed | 850 MHz (1.176 ns) | WNS +23.9 ps, ideal clocks; 149 ps optimistic against extraction on the worst endpoints | run E, `runs/correlation_run_e.rst` |
| Clock, slow corner, after the tree | 850 MHz | setup WNS -2.9 ps; 53 ps optimistic against extraction, the worst gating check read as met | same |
| Sign-off setup, func, slow | met | WNS -13.5 ps, 1 of 73,769 endpoints (open); run E1 -27.5 ps, run E -141.9 ps | run E2, sign-off slack |
| Sign-off hold | met at every corner, both modes | met at every corner in both modes; run E1 -19.4 ps (fast, 69 endpoints) | run E2, sign-off slack |
| Skew at port registers | 30 ps (project's check); 58.8 ps (sign-off's bar) | sign-off's clocks check passes; project's check 116.3 ps slow, 74.6 ps fast (open) | run E2, sign-off clocks and `make check-targets` |
| SRAM clock ahead of its driving flops | about 30 ps early | worst -15.5 ps, 16 of 17 ahead (open) | run E2, `make check-targets` |
| Clock slew | 60 ps (typical) | 45.1 ps, none over; port skew 57.4 ps on sign-off's bar | run E2, sign-off clocks |
| Signal slew and capacitance | 0.32 ns; Liberty limits | 19 pins over 0.32 ns at the slow corner, worst 0.392 ns, 2 at typical and fast; capacitance passes (open) | run E2, sign-off electrical |
| SLVT share | at most 25% (15% in the base revision) | 6.9% of 162,040 cells | run E2, `make check-targets` |
| Hold buffers | as few as hold needs | 12,435 (run E2); 10,920 after the tree (run E) | runs E and E2, `make check-targets` |
| Global routing | no overflow | no overflow | run E, `runs/route_trial.rst` |
| Detailed routing | clean | passes: no rule violation, no net open (run E1: 9,649 rule violations) | run E2, sign-off routing |
| DRC | no class beyond a stock block's | passes: no marker beyond a stock block's on 157 of 782 windows (run E1: 249) | run E2, sign-off drc |
| LVS (connectivity) | clean | passes, no short (481 on run E1) | run E2, sign-off lvs |
| RTL against the final netlist | equal | 18,448 next states, 1 reset, 647 macro inputs, 1 output differ (open); a netlist synthesized with the settings of commit 9e585bb passes all six items | run E1, sign-off rtl; trial synthesis, `signoff --only rtl` |
| Aligned 1 MiB extent | at most 4.0 cycles (`bench_extent_cycles`) | 2.62 | run E1, sign-off bench |
| Back-to-back updates of one line | at most 1.0 cycle | 1.00 | same |
| All-miss extent | about 17 cycles (aim, not a limit) | 38.5 | same |
| Testbench | every run passes | 15 of 15 pass, also on the RTL of commit 9e585bb | run E1, sign-off bench; bench run at 9e585bb |
| Gate simulation | every run, synthesised and final netlists, random starts | 22 of 22 | run E1, sign-off gatesim |
| Coverage | 90% of lines and branches | 99.0% of lines, 98.3% of branches | same |
| Mutants | 85% of 30, 70% of 20 in control logic | 26 of 30, 16 of 20 | same |
| Reserved M7 tracks | every third track over the block, no shape on them | 1,742 tracks blocked; no wire, via, strap or pin on them | run E, `make check-targets` |
| Setup margin for the 880 MHz revision | goal 40 ps at 850 MHz | -13.5 ps | run E2, sign-off slack |
| Static IR drop | at most 3% per rail | 2.15% on VDD, 2.87% on VSS, worst at `u_intake.u_queue.u_macro` | run E1, sign-off ir |
| Power | report | 121.9 mW on the workload at the typical corner, 94.4 mW of it in the macros | run E1, sign-off power |
| Sign-off verdict, 850 MHz | SIGNOFF PASS | run E1: SIGNOFF FAIL, 21 checks pass; slack, electrical, routing, drc, lvs and rtl open; record fails, since run E1 was not a recorded `make signoff` run. Run E2, partial runs: routing, drc, lvs and clocks pass, slack and electrical open, hold slack +2.4 ps (`runs/signoff_run_e2.txt`) | runs E1 and E2 |
| Sign-off verdict, 880 MHz | SIGNOFF PASS | not run: the rounds are scripted (`make final-880`) but have not run | none |

## Status

The design is **not signed off**, in either revision. The best routed
database is run E2, the second ECO round on run E1: routed with no router
violation, and sign-off's routing, DRC and LVS checks pass on it. Hold is
met everywhere, and setup is 13.5 ps short at one endpoint. Sign-off has read its timing, electrical and layout checks; the
last full sign-off run is run E1's, SIGNOFF FAIL with 21 checks passed. Every check that fails is in `signoff/pending` with its figure and
cause.

Closed, in this repository:

- The specification (`doc/`): the plan with its derived floorplan, clocking,
  sizes and margins, the interface of every port and register, the
  integration notes with the pin map and the port clock latencies of run E1,
  and the review table with the closure findings.
- The two Murphi models of the refcount bank (`make model`).
- The RTL of every unit at full size and the testbench written from the
  specification with its reference model. Commit 9e585bb replaced the AXI4
  write responses' skid buffer, whose skid register could never fill, with a
  plain register; the bench passes on it, and CI ran the bench, mutants and
  coverage on it.
- Constraints for the functional and scan shift modes of both revisions, and
  the flow from synthesis to GDS at full size with the timing ECO in rounds.
- Sign-off's checks that pass on run E1: lock, size, structure, design,
  placement, grid, equiv, bench, coverage, mutants, gatesim, crossings, power,
  ir, parasitics, corners, constrained, sdc, macros, clocks and goals; on
  run E2 also routing, drc and lvs, with hold met at every corner.
- The project's own checks with their bad inputs: scan shift through every
  chain, the four-state reset check, the target check, and the frozen check of
  the 880 MHz revision (macros and supply shapes; run E1 against run E, 17
  macros and 188,501 shapes, no difference).
- The hand-off views (`make views`): GDS, LEF abstract, Liberty at three
  corners, netlist, SPEF and SDC per mode, written on run E1.
- The correlation of stage timing with extraction (`make correlation`), and
  the pictures of a routed run (`make run-pictures`).

Open:

- Setup on run E2 (-13.5 ps, one endpoint; hold is met). The worst setup paths are
  the clock-gating checks of the in-flight tables' entry gates: the tree
  builder clocks the 683 gates about 90 ps before their flops, and no stage
  before extraction saw those checks (`runs/correlation_run_e.rst`). A designed
  clock tree is not yet built. The fitted wire estimate and the 40 ps setup
  margin after the tree (commit 23cac4e) have not been through a run.
- The route stage itself still stops after the router's second pass (12,505
  violations in run E); only the ECO round's passes around violations took
  the block to none (run E2). The route stage does not yet run to
  convergence, and the violations' cause (density around the clock gates)
  is not removed. The violations follow cell density and gather around the
  clock gates (`runs/run_e1_pictures.rst`).
- Run E2, the second ECO round on run E1 (401 cells new, resized or moved,
  856 nets rerouted), ended with no router violation, the block's first
  routed database so: the pass that routes only the changed nets took
  1 h 11 min and 47 GB, since it visits every worker of the die, and five
  passes around violations took 16,209 violations to 0 in 2 h 15 min
  (`runs/timing_eco.rst`). Sign-off has not read run E2 at this commit.
- The synthesis settings that pass sign-off's rtl check are in the flow, but
  no layout run has them, so the final netlist of run E1 still fails rtl.
  With them three flops whose value is always 1 are kept
  (`u_lane_crossbar.entry_mask[8]`, `[16]`, `[24]`).
- Port-register skew (117.5 ps against the project's 30 ps) and the SRAM
  clock advance (-15.8 ps) on run E1.
- The 880 MHz revision: its configuration, constraints, frozen checks and
  round scripts exist, but no round has run, so it has no figures.
- Mutants: with the bench phases of commit eff8eec sign-off catches 27 of 30
  and 18 of 20 in control logic. Of the survivors, 1 and 108 are proved
  equivalent (`make mutant-proofs`), the proofs of 27 and 92 are undecided,
  and 30 has neither a test nor a proof.
- The all-miss walk runs at about 38 cycles per extent against the plan's aim
  of 17, because each bank keeps two write-back buffers until the write
  response.
- Release 1.0 is not made: nothing is signed off.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `clone_engine.sv` is the top |
| `tb/` | The testbench, the reference model, the AXI4 memory model and the macro models |
| `model/` | Murphi models of the refcount bank (`make model`) |
| `constraints/` | SDC by mode and revision: `func.sdc`, `shift.sdc`, `func_880.sdc`, `shift_880.sdc` |
| `flow/` | The Tcl flow over OpenROAD-flow-scripts, driven by `flow/flow.mk` |
| `scripts/` | The project's own checks and the cell count |
| `signoff/` | Sign-off configuration, the locked limits and the pending list |
| `doc/` | The specification (`doc/index.rst`) |
| `runs/` | The table of runs, run records and layout pictures |
| `tests/cases/` | Bad inputs that the project's own checks must reject |

## Tools

The project needs these installed tools, which it does not install itself:

- `signoff`, the sign-off command; only its `SIGNOFF PASS` is a sign-off.
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform.
- Yosys with `read_slang`, Verilator 5, Icarus Verilog.
- rumur, for `make model` (Debian package `rumur`; not used in CI).

The detailed router needs about 47 GB at this size (run E2's peak was
47.0 GB with twelve threads), so the route stage and the ECO rounds need at
least 64 GiB of memory and swap together (`make route-memory`); runs E, E1
and E2 ran with a 40 GiB swap file. Each router pass over the whole block
takes more than an hour with twelve threads, and `make signoff` from an empty
build folder takes most of a day.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command: the bench, mutants and coverage on the RTL (sign-off groups lock, design, bench, mutants, coverage), the flow through global placement with its checks, `signoff run --early` on the placed database, and the floorplan and scan checks with their bad inputs. CI runs it step by step through `.ci/run`, with fast global placement. |
| `make bench` | The testbench alone |
| `make mutants` | The bench and the mutants |
| `make model` | Both Murphi models |
| `make place` | Synthesis, floorplan and placement |
| `make signoff` | The flow to GDS in both revisions, the full sign-off run of each and the project's own checks |
| `make final`, `make final-880` | The flow to GDS of the base revision, and the 880 MHz revision's ECO rounds to GDS |
| `make views` | The hand-off views of the final database (`VIEWS_REVISION=880` and its variables for the other revision) |
| `make check-frozen`, `make frozen-cases` | Macros and supply shapes of the 880 MHz revision against the base, and the check's bad inputs |
| `make correlation` | Stage-by-stage slack of the worst endpoints against extraction |
| `make run-pictures` | Placement, router markers, congestion and clock arrival pictures of a routed run |
| `make check-targets` | The targets that sign-off does not measure, on a database |
| `make scan-shift`, `make x-check` | Scan shift and four-state reset simulations of a netlist |
| `make lint` | Verilator lint of the RTL |

Build results go to `build/`, which may be a link to a cache folder.
