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
M4 green, M5 orange, M6 cyan, M7 violet. Runs E3 and the 880 MHz round 1 keep
every cell and wire of it and change only threshold flavors.

## Targets and results

Each row names the run and commit that gave its figure. Run E is the flow of
commit 9055503 from synthesis to GDS on an empty build folder, without the
timing ECO, with the RTL of commit 460d63f. Runs E1 and E2 are run E's routed
database after the first and second ECO rounds (commits 4a5b0a1 and 23cac4e),
and run E3 is run E2 after the threshold round of commit dc84cbb, taken to GDS
and read by a full sign-off run (`runs/signoff_run_e3.txt`,
`runs/timing_eco.rst`). The bench, gate simulation, coverage and mutant
figures are those of sign-off runs on the committed testbench of commit
a091ad3, on run E3's netlists. Run F (`runs/run_f.rst`) is the first run with
the synthesis settings of commit 9e585bb and the designed clock tree of
commit 9c832d2. It is routed to GDS with one repair round and one threshold round, and read by a full sign-off run at commit 86815de (`runs/signoff_run_f.txt`).
Run G (`runs/run_g.rst`) is run F's placement taken again from the tree
stage with the trunk rule of commit 30c7666, at commits cc08460 to 38db868.
It is routed and through its first ECO round; its later rounds stopped on
pins without access (`DRT-1231`), and it has not reached GDS or sign-off.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Size | about 50,000 instances; sign-off allows 150,000 logic cells in synthesis | size check passes, 144,222 cells in synthesis | run E3, sign-off size |
| SRAM macros | 21 at 8 banks | 17 at 6 banks | same |
| Outline at RTL freeze | 52% utilization, about 1.5:1; die area goal at most 75,200 um2 | die 334.638 x 224.640 um, fixed in `flow/plan.tcl` (run F); runs E to E3 have a die of 334.314 x 224.640 um (75,100 um2, goal passes) | run F floorplan; run E3, sign-off goals |
| Clock, slow corner, placed | 850 MHz (1.176 ns) | WNS +23.9 ps, ideal clocks; 149 ps optimistic against extraction on the worst endpoints | run E, `runs/correlation_run_e.rst` |
| Clock, slow corner, after the tree | 850 MHz | run F +34.5 ps (placement estimate); run E -2.9 ps, 53 ps optimistic against extraction | run F, `make check-targets`; run E |
| Sign-off setup, func, slow | met | met, WNS +41.0 ps, TNS 0 (run E3); +50.4 ps (run F) | run E3 and run F, sign-off slack |
| Sign-off hold | met at every corner, both modes | run E3 met, worst +2.4 ps (fast); run F -2.6 ps at one scan input at the fast corner (open) | run E3 and run F, sign-off slack |
| Skew at port registers | 30 ps (project's check); 58.8 ps (sign-off's bar) | run F: sign-off 20.4 ps; project's check 32.5 ps slow (open), 25.0 ps fast. Run E3: 57.4 ps and 116.3 ps | run F, sign-off clocks and `make check-targets`; run E3 |
| SRAM clock ahead of its driving flops | about 30 ps early | run F: 17 of 17 ahead, worst 0.0 ps, mean 25.1 ps; run E3 16 of 17 | run F and run E3, `make check-targets` |
| Clock slew | 60 ps (typical) | 39.3 ps, none over (run E3 45.1 ps) | run F, sign-off clocks |
| Signal slew and capacitance | 0.32 ns; Liberty limits | run F passes; run E3 had 2 pins over 0.32 ns | run F, sign-off electrical |
| SLVT share | at most 25% (15% in the base revision) | 6.4% of 157,270 cells (run E3 7.5%) | run F, `make check-targets` |
| Hold buffers | as few as hold needs | 5,274 (run F); 12,435 (run E3, the tree of run E) | run F and run E3, `make check-targets` |
| Global routing | no overflow | no overflow, M2 40.25% | run G, `runs/run_g.rst` (run F 40.26%) |
| Detailed routing | clean | run F: 170 rule violations on the clock trunk's double-width M5 and M6 wires (open); run E3 passes. Run G: the router's own check reads 0 violations after ECO round 1 and no rectangle-only marker on M5 after the route stage (run F 108); not read by sign-off | run F and run E3, sign-off routing; run G, router |
| DRC | no class beyond a stock block's | run F: 18 M5 shapes of the same wires (open); run E3 passes | run F and run E3, sign-off drc |
| LVS (connectivity) | clean | passes, no short | run E3, sign-off lvs |
| RTL against the final netlist | equal | passes on run F's netlist (synthesis settings of commit 9e585bb); run E's synthesis (runs E1 to E3) fails | run F, sign-off rtl |
| Aligned 1 MiB extent | at most 4.0 cycles (`bench_extent_cycles`) | 2.62 | commit a091ad3, sign-off bench |
| Back-to-back updates of one line | at most 1.0 cycle | 1.00 | same |
| All-miss extent | about 17 cycles (aim, not a limit) | 38.5 | same |
| Testbench | every run passes | 15 of 15 | same |
| Gate simulation | every run, synthesised and final netlists, random starts | 22 of 22 on run E3's netlists | commit a091ad3, sign-off gatesim |
| Coverage | 90% of lines and branches | 99.0% of lines, 98.3% of branches | commit a091ad3, sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control logic | 28 of 30, 18 of 20 | commit a091ad3, sign-off mutants |
| Reserved M7 tracks | every third track over the block, no shape on them | 1,742 tracks blocked; no wire, via, strap or pin on them | run E3, `make check-targets` |
| Setup margin for the 880 MHz revision | goal 40 ps at 850 MHz | +50.4 ps (run E3 +41.0 ps) | run F, sign-off slack |
| Static IR drop | at most 3% per rail | 2.87% | run E3, sign-off ir |
| Power | report | 122.0 mW on the workload at the typical corner, 94.4 mW of it in the macros | run E3, sign-off power |
| Sign-off verdict, 850 MHz | SIGNOFF PASS | run F: SIGNOFF FAIL, 22 checks pass; hold (-2.6 ps), routing and drc (clock trunk rule) fail, record open. Run E3: rtl and electrical fail | run F, run E3 |
| Sign-off verdict, 880 MHz | SIGNOFF PASS | round 1: not signed off; slack, frozen, drc, lvs, gatesim, power and ir pass; clocks (port skew), electrical, rtl and record open | 880 MHz round 1 |

## The two revisions

The 880 MHz revision is run E3 after one threshold round (`make final-880`,
`runs/rev880_rounds.rst`). The sign-off figures of both are listed below; the
880 MHz column is from sign-off runs of `signoff/clone_engine_880.toml`
(`runs/signoff_rev880_round1.txt`).

| Figure | 850 MHz, run E3 | 880 MHz, round 1 |
|---|---|---|
| clk_core period | 1.176 ns | 1.136 ns |
| Setup WNS, func, slow / typical / fast | +41.0 / +190.8 / +265.0 ps | +5.4 / +171.8 / +246.0 ps |
| Setup WNS, shift, slow | +224.2 ps | +184.2 ps |
| Hold WNS, slow / typical / fast, both modes | +6.3 / +7.8 / +2.4 ps | +6.3 / +7.8 / +2.4 ps |
| TNS, every corner and mode | 0 | 0 |
| Cells added, moved, resized against run E3 | | 0, 0, 55 (limit 3%, 4,861) |
| Nets rerouted | | 0 |
| SLVT share | 7.5% (12,211 of 162,040) | 7.6% (12,266 of 162,040) |
| Port skew, sign-off | 57.4 ps, bar 58.8 ps, passes | 57.4 ps, bar 56.8 ps, fails (the tree is frozen) |
| Slew pins over 0.32 ns | 2 | 2 |
| Static IR drop | 2.87% | 2.95% |
| Power on the workload, typical | 122.0 mW | 124.5 mW |
| `[frozen]`, `make check-frozen` | | pass; 17 macros, 188,501 supply shapes unchanged |
| Verdict | not signed off | not signed off |

## Status

The design is **not signed off**, in either revision. Two routed databases
have been read by sign-off. Run E3 (run E's stock tree after ECO rounds)
passes 25 sign-off checks, with setup and hold met in both modes and routing,
DRC and LVS clean, and fails rtl (run E's synthesis) and electrical (2 slew
pins). Run F (new synthesis and the designed clock tree, commit 86815de)
passes 22, among them rtl, electrical, clocks (port skew 20.4 ps), equiv,
lvs, gatesim, power and ir, with setup +50.4 ps. It fails hold by 2.6 ps at
one scan input, and routing and drc on the clock trunk's double-width M5 and
M6 wires. Run G takes run F's placement through the tree stage again with
the trunk at the minimum width and double spacing: its router left no
rectangle-only marker on M5, and its first ECO round routed to zero
violations. Its second repair round's router stops on scan enable pins
without an access point (`DRT-1231`), one or two new pins at each try, so
run G has no final database yet (`runs/run_g.rst`). No run is a recorded
`make signoff` run. The 880 MHz revision is still run E3's round 1, which
fails sign-off's port skew bar by 0.6 ps because it keeps run E's tree.
Every check that fails is in `signoff/pending` with its figure and cause.

Closed, in this repository:

- The specification (`doc/`): the plan with its derived floorplan, clocking
  (section 9.4 corrected by trial G), sizes and margins, the interface of
  every port and register, the integration notes and the review table.
- The two Murphi models of the refcount bank (`make model`).
- The RTL of every unit at full size and the testbench written from the
  specification with its reference model.
- Constraints for the functional and scan shift modes of both revisions, and
  the flow from synthesis to GDS at full size with the timing ECO in rounds by
  kind: repair, threshold and slew rounds.
- Sign-off's checks that pass on run E3: lock, size, structure, design, grid,
  crossings, equiv, bench, lvs, coverage, gatesim, parasitics, corners, slack,
  power, placement, drc, mutants, exceptions, constrained, clocks, sdc,
  macros, ir, routing and goals. Run F adds rtl and electrical.
- The designed clock tree of the plan's section 9.4 (run F: sign-off's port
  skew 20.4 ps, every SRAM ahead, 5,274 hold buffers against run E's 10,920).
- The project's own checks with their bad inputs: scan shift through every
  chain, the four-state reset check, the target check, and the frozen check of
  the 880 MHz revision.
- The hand-off views of both revisions (`make views`,
  `make views VIEWS_REVISION=880`), written on run E3 and the 880 MHz round 1.
- Mutant 30 is killed by the bench phase `retried_miss_count`.
- The four mutants that survive the bench (1, 27, 92 and 108) are proved
  equivalent (`make mutant-proofs`, and `make table-proofs` with 401 runs a
  bank, all passed on the RTL of commit 9e585bb), and every bad input of
  `make proof-cases` fails as it must (`doc/verification.rst`, section 6.2).
  One weakness of those bad inputs stays listed there.

Open:

- Run G's later ECO rounds, its final stage and its sign-off. The route
  session's retry on `DRT-1231` (commit 7af0547) has found six pins so far,
  all scan enable pins of LVT scan flops on nets that the round did not
  change; the cause is not known.
- Hold on run F (-2.6 ps at one scan input) and its trunk's routing (170) and
  drc (18) violations, which run G is built to remove.
- Port-register skew on the project's 30 ps target: 32.5 ps at the slow
  corner on run F, 36.0 ps on run G's tree estimate (sign-off's bar of 58.8 ps
  is met at 20.4 ps).
- The 880 MHz revision's rounds on a base with the designed tree; round 1 on
  run E3 misses sign-off's port skew bar of 56.8 ps, since the raise keeps
  the tree.
- The all-miss walk runs at about 38 cycles per extent against the plan's aim
  of 17, because each bank keeps two write-back buffers until the write
  response.
- Neither configuration has a recorded figure from a `make signoff` run, and
  `signoff run --release` has not been run, since neither revision is signed
  off. Release 1.0 is not made.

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
| `make views` | The hand-off views of the final database of the base revision, or of the 880 MHz revision with `VIEWS_REVISION=880`, in `build/views/` |
| `make check-frozen`, `make frozen-cases` | Macros and supply shapes of the 880 MHz revision against the base, and the check's bad inputs |
| `make correlation` | Stage-by-stage slack of the worst endpoints against extraction |
| `make run-pictures` | Placement, router markers, congestion and clock arrival pictures of a routed run |
| `make check-targets` | The targets that sign-off does not measure, on a database |
| `make scan-shift`, `make x-check` | Scan shift and four-state reset simulations of a netlist |
| `make lint` | Verilator lint of the RTL |

Build results go to `build/`, which may be a link to a cache folder.
