# Mangart-CLN clone engine

`clone_engine` is the clone engine of an all-flash array controller. It turns a
clone of a logical block range into reference-count increments: it walks the
source map through a descriptor cache, adds one to the 16-bit counter of every
shared 16 KiB physical block in six address-interleaved refcount banks, writes
destination records to a ring in memory, and sends what cannot be shared to the
copy DMA as copy descriptors. It is one flat ASAP7 block with 17 SRAM macros at
this bank count, one AXI4 master, a request port, a completion port, a copy
port and a register port on its own clock.

![Routing layers of run H](runs/run_h_routing.png)

Run H's final GDS, routing layers only (`make gds-picture`): M2 blue, M3 red,
M4 green, M5 orange, M6 cyan, M7 violet. The 880 MHz revision keeps every
cell and wire of it and changes only threshold flavors.

## Targets and results

Each row names the run and commit that gave its figure. Run H
(`runs/run_h.rst`) is `make signoff`'s flow from synthesis on an empty build
folder, at commit bc66e60 with the RTL of commit 9e585bb: one repair round
and one threshold round on the routed database, then GDS. Its sign-off run
(`runs/signoff_run_h.txt`, at commit a88be19, which changes only the target
check and the proof files) ends in **SIGNOFF PASS** for the 850 MHz revision.
Run I (`runs/run_i.rst`) is `make signoff` run as one command from an empty
build folder at commit 777cfbd, with the release bars: its flow repeated run
H exactly, and both revisions' release sign-off runs ended in SIGNOFF PASS
with the same main figures, which sign-off's `record` check compared with
run H's in `runs/signoff.csv`. Each figure of the 850 MHz revision below is
therefore run H's and run I's alike. The 880 MHz revision's rows are release
1.1's, run J (`runs/rev880_recovery.rst`): run I's base database with the
threshold round and the recovery round of commit 5fdf09d.
Runs E to G are earlier runs, kept in `runs/runs.rst` with their records.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Size | about 50,000 instances; sign-off allows 150,000 logic cells in synthesis | size check passes, 146,275 cells in synthesis, 165,408 placed | run H, sign-off size |
| SRAM macros | 21 at 8 banks | 17 at 6 banks | same |
| Outline at RTL freeze | 52% utilization, about 1.5:1; die area goal at most 75,200 um2 | die 334.638 x 224.640 um (75,173 um2, goal passes), utilization 56.2% after the tree and hold buffers | run H, sign-off goals and `make check-targets` |
| Clock, slow corner, placed | 850 MHz (1.176 ns) | WNS +23.9 ps, ideal clocks; 149 ps optimistic against extraction on the worst endpoints | run E, `runs/correlation_run_e.rst`; run H's table in `runs/correlation_run_h.rst` reads the tree stage 24.6 ps optimistic on the mean of 200 endpoints (95th percentile 56.2 ps) |
| Clock, slow corner, after the tree | 850 MHz | +40.0 ps after repair (placement estimate) | run H, tree stage |
| Sign-off setup, func, slow | met | met, WNS +40.5 ps, TNS 0 | run H, sign-off slack |
| Sign-off hold | met at every corner, both modes | met, worst +4.6 ps (fast), +12.8 ps (slow) | run H, sign-off slack |
| Skew at port registers | 30 ps (project's check); 58.8 ps (sign-off's bar) | sign-off 33.1 ps, passes; project's check 43.6 ps slow (open), 23.4 ps fast | run H, sign-off clocks and `make check-targets` |
| SRAM clock ahead of its driving flops | about 30 ps early | 17 of 17 ahead, worst 0.0 ps, mean 25.0 ps | run H, `make check-targets` |
| Clock slew | 60 ps (typical) | 35.5 ps, none over | run H, sign-off clocks |
| Signal slew and capacitance | 0.32 ns; Liberty limits | passes | run H, sign-off electrical |
| SLVT share | at most 25% (15% in the base revision) | 6.0% (9,965 of 165,408 cells); 880 MHz 1.45% (2,397) | run H, `make check-targets`; run J, `make power-report` |
| Hold buffers | as few as hold needs; the closure aimed at half of run E's 10,920 | 13,419 (4,668 at the tree, 8,751 in the repair round's 12 ps margin), open; run F 5,274 | run H, `runs/run_h.rst` |
| Global routing | no overflow | no overflow, M2 40.25% | run H (as run G) |
| Detailed routing | clean | passes; the router's own check reads 0 after the repair round | run H, sign-off routing |
| DRC | no class beyond a stock block's | passes | run H, sign-off drc |
| LVS (connectivity) | clean | passes, no short | run H, sign-off lvs |
| RTL against the final netlist | equal | passes | run H, sign-off rtl |
| Aligned 1 MiB extent | at most 4.0 cycles (`bench_extent_cycles`) | 2.62 | run H, sign-off bench |
| Back-to-back updates of one line | at most 1.0 cycle | 1.00 | same |
| All-miss extent | about 17 cycles (aim, not a limit) | 38.5 | same |
| Testbench | every run passes | 15 of 15 | same |
| Gate simulation | every run, synthesised and final netlists, random starts | 22 of 22 | run H, sign-off gatesim |
| Coverage | 90% of lines and branches | 99.0% of lines, 98.3% of branches | run H, sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control logic | 28 of 30, 18 of 20; the four survivors proved equivalent | run H, sign-off mutants; `make table-proofs` |
| Reserved M7 tracks | every third track over the block, no shape on them | 1,743 tracks blocked; no wire, via, strap or pin on them | run H, `make check-targets` |
| Setup margin for the 880 MHz revision | goal 40 ps at 850 MHz | +40.5 ps | run H, sign-off slack |
| Static IR drop | at most 3% per rail | 2.87% (20.1 mV) | run H, sign-off ir |
| Power | report | 123.2 mW on the workload at the typical corner, 94.3 mW of it in the macros; 880 MHz 125.0 mW (release 1.0: 125.7 mW) | run H, sign-off power; run J |
| Sign-off verdict, 850 MHz | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks passed | run H, `runs/signoff_run_h.txt` |
| Sign-off verdict, 880 MHz | SIGNOFF PASS | **SIGNOFF PASS**, 30 checks passed, release | run J, `runs/signoff_release_880_run_j.txt` |
| Release sign-off, 850 MHz | `signoff run --release` | **SIGNOFF PASS**, 29 checks passed, release | run I at 777cfbd, `runs/signoff_release_run_i.txt` |
| Release sign-off, 880 MHz | `signoff run --release` | **SIGNOFF PASS**, 30 checks passed, release 1.1 | run J at 5fdf09d, `runs/signoff_release_880_run_j.txt`; release 1.0: run I, `runs/signoff_release_880_run_i.txt` |

## The two revisions

The 880 MHz revision of release 1.1 is run I's base database after the
threshold round of release 1.0 and the recovery round of commit 5fdf09d
(`make final-880`, `runs/rev880_recovery.rst`). The figures are sign-off's
release runs, from `signoff/clone_engine.toml` and
`signoff/clone_engine_880.toml`: run H and run I for the 850 MHz revision and
release 1.0's 880 MHz revision, and run J for release 1.1's.

| Figure | 850 MHz, run H | 880 MHz, release 1.0 (run H, run I) | 880 MHz, release 1.1 (run J) |
|---|---|---|---|
| clk_core period | 1.176 ns | 1.136 ns | 1.136 ns |
| Setup WNS, func, slow / typical / fast | +40.5 / +208.0 / +277.1 ps | +6.0 / +189.0 / +258.1 ps | +4.3 / +152.6 / +237.3 ps |
| Setup WNS, shift, slow | +309.3 ps | +269.3 ps | +66.0 ps |
| Hold WNS, slow / typical / fast, both modes | +12.8 / +16.8 / +4.6 ps | +12.8 / +16.8 / +4.6 ps | +31.0 / +21.4 / +12.0 ps |
| TNS, every corner and mode | 0 | 0 | 0 |
| Rounds | | threshold | threshold, recovery |
| Cells added, moved against run H | | 0, 0 (limit 3%) | 0, 0 (limit 3%) |
| Cells resized against the base (flavor swaps) | | 16 | 55,604 (the rounds swapped 16 and 55,611) |
| Nets rerouted | | 0 | 0 |
| SLVT share | 6.0% | 6.0% | 1.45% |
| Port skew, sign-off | 33.1 ps, bar 58.8 ps | 33.1 ps, bar 56.8 ps | 33.4 ps, bar 56.8 ps |
| Static IR drop, VDD / VSS | 2.15% / 2.87% | 2.21% / 2.95% | 2.20% / 2.94% |
| Power on the workload, typical | 123.2 mW | 125.7 mW | 125.0 mW |
| `[frozen]`, `make check-frozen` | | pass; 17 macros, 188,427 supply shapes unchanged | pass; 17 macros, 188,427 supply shapes unchanged |
| Verdict, release bars | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |

## Release 1.1

Release 1.1 recovers power in the 880 MHz revision. Its 850 MHz revision is
release 1.0's, unchanged: the same flow, database and figures. The 880 MHz
revision gets a recovery round after release 1.0's threshold round
(`flow/eco_recover.tcl`, `REV880_ROUNDS = vt recover`), which takes 55,611
logic cells and registers with setup slack to slower flavors and keeps a
17 ps setup margin, the session's measured error against sign-off. It adds,
moves and routes nothing and touches no clock tree cell, clock gate, macro,
pin or supply shape. The measurement before the round, the round's lines
and the sign-off run are in `runs/rev880_recovery.rst`. No drive-strength
round was run, since a smaller drive could save at most 38 uW and needs its
nets routed again.

The figures of the 880 MHz revision in both releases are listed below, from
sign-off's release runs (run I for 1.0, run J for 1.1) and from `make
power-report` on each final database with the activity of that sign-off
run.

| Figure, 880 MHz revision | Release 1.0 (run I) | Release 1.1 (run J) |
|---|---|---|
| Power on the workload, typical corner | 125.7 mW | 125.0 mW |
| Power without the macros (cells and clock network) | 29.8 mW | 29.1 mW |
| Clock network / registers / logic / hold buffers | 16.64 / 11.88 / 1.30 / 0.01 mW | 16.58 / 11.38 / 1.16 / 0.01 mW |
| Macros (Liberty views and stated figures) | 95.9 mW | 95.9 mW |
| Leakage of the standard cells, typical / slow / fast | 0.288 / 1.953 / 0.137 mW | 0.078 / 0.642 / 0.042 mW |
| Cells by flavor, RVT / LVT / SLVT (165,408 cells) | 100,872 / 54,555 / 9,981 | 154,898 / 8,113 / 2,397 |
| Swaps by the rounds; cells resized, added, moved against the base | 16; 16, 0, 0 | 55,627; 55,604, 0, 0 |
| Setup WNS, func, slow / typical / fast | +6.0 / +189.0 / +258.1 ps | +4.3 / +152.6 / +237.3 ps |
| Setup WNS, shift, slow / typical / fast | +269.3 / +526.5 / +672.5 ps | +66.0 / +413.0 / +606.9 ps |
| Hold WNS, slow / typical / fast, both modes | +12.8 / +16.8 / +4.6 ps | +31.0 / +21.4 / +12.0 ps |
| Static IR drop, VDD / VSS | 2.21% / 2.95% | 2.20% / 2.94% |
| Rounds' run time | threshold 6 min 39 s | threshold 6 min 39 s, recovery 13 min 53 s |

Most of the saving is in the registers, whose clock pins draw internal power
on every edge that their gate passes, and the leakage of the standard cells
falls by two thirds at every corner. The integration notes' power figures
(*Clone engine: integration*, sections 6.2 and 9) are release 1.1's.

Both releases build from this commit. `make signoff NUM_CORES=12 CORES=14
SIGNOFF_FLAGS=--release` builds release 1.1, and the same command with
`REV880_ROUNDS=vt` added builds release 1.0's 880 MHz revision, with the
threshold round alone; the 850 MHz revision is the same in both. The second
build was not run from this commit: its threshold round's script and
settings are release 1.0's, unchanged, and the recovery round's settings
that the recipe also passes are read by no other round. The 1.1
figures above come from the flow and sign-off at commit 5fdf09d on run I's
base database, with `make final-880` and the two sign-off runs made in
turn: the 880 MHz revision's release run (`runs/signoff_release_880_run_j.txt`)
and a run with `--record` that wrote its figures to `runs/signoff.csv`. A
`make signoff` of release 1.1 from an empty build folder was not run; its
base revision is run I's, which the stage hashes of this commit reuse
(`runs/rev880_recovery.rst`, section 6).

## Release 1.0

Release 1.0 is commit c1034b3. Its figures come from
run H (flow at commit bc66e60, sign-off runs at commit a88be19) and run I
(`make signoff NUM_CORES=12 CORES=14 SIGNOFF_FLAGS=--release` as one command
from an empty build folder at commit 777cfbd, whose RTL, constraints and
flow are run H's). The commits from 777cfbd to c1034b3 change only the
README and the run records.

| Revision | Configuration | Verdict | Release run |
|---|---|---|---|
| 850 MHz (base) | `signoff/clone_engine.toml` | SIGNOFF PASS, run H (28 checks) and run I (29 checks) | `signoff run --release`: SIGNOFF PASS, run I |
| 880 MHz (timing ECO) | `signoff/clone_engine_880.toml` | SIGNOFF PASS, run H (29 checks) and run I (30 checks) | `signoff run --release`: SIGNOFF PASS, run I |

To reproduce it: on a machine with the tools below and at least 64 GiB of
memory and swap together, in a clean checkout with an empty `build/`, run
`make signoff NUM_CORES=12 CORES=14 SIGNOFF_FLAGS=--release REV880_ROUNDS=vt`
from this commit, or the same command without `REV880_ROUNDS` in a checkout
of c1034b3. The command has taken from 4 h 41 min (run I, on 15 cores: 3 h
28 min of flow, then the two sign-off runs of 71 and 73 min beside the
project's checks) to 5 h 44 min (a clean clone of c1034b3, whose ECO route's
first pass took 43 min against run I's 30), and every figure of both runs
was the same. It ends with an error for one reason alone: the project's own
port-skew target is open (below). Every sign-off check and every other
project check passes. The hand-off views are built from the final databases
by `make views` and `make views VIEWS_REVISION=880`, into `build/views/`.

## Status

Both revisions are **signed off**, and release 1.1 is made. The 850 MHz
revision is release 1.0's: run H, built by `make signoff`'s flow from
synthesis on an empty build folder, ends in SIGNOFF PASS with 28 checks
passed (`runs/signoff_run_h.txt`), and run I repeated it from an empty build
folder with the release bars. The 880 MHz revision of release 1.1 is run I's
base database after the threshold round (16 swaps) and the recovery round
(55,611 swaps), with nothing added, moved or routed, and its release run
ends in SIGNOFF PASS with 30 checks passed
(`runs/signoff_release_880_run_j.txt`). Release 1.0's 880 MHz revision, run
H and run I, stays buildable with `REV880_ROUNDS=vt`. `make signoff` exits
with an error for one reason alone: the project's own target check fails on
the port-register skew, whose 30 ps target the frozen tree misses (43.6 ps
at the slow corner). Its run time has been 4 h 41 min (run I) to 5 h 44 min
(a clean clone of release 1.0). The hold buffers are above the closure's
aim.

Closed, in this repository:

- The specification (`doc/`): the plan with its derived floorplan, clocking
  (section 9.4 corrected by trial G), sizes and margins, the interface of
  every port and register, the integration notes and the review table.
- The two Murphi models of the refcount bank (`make model`).
- The RTL of every unit at full size and the testbench written from the
  specification with its reference model.
- Constraints for the functional and scan shift modes of both revisions, and
  the flow from synthesis to GDS at full size with the timing ECO in rounds by
  kind: repair, threshold, slew and recovery rounds.
- The power recovery of the 880 MHz revision (release 1.1, run J): the
  measurement by group, flavor and corner (`make power-report`), the
  recovery round, and its sign-off: 0.72 mW less on the workload and two
  thirds less leakage of the standard cells at every corner, setup and hold
  met at every corner in both modes.
- The sign-off of both revisions (run H, and run J for release 1.1's 880 MHz
  revision): every check of
  `signoff/clone_engine.toml` and `signoff/clone_engine_880.toml` passes,
  among them slack and hold at every corner in both modes, clocks,
  electrical, routing, drc, lvs, rtl, ir, the die-area goal and, for the
  880 MHz revision, `[frozen]` and the touch count.
- The designed clock tree of the plan's section 9.4 (run H: sign-off's port
  skew 33.1 ps against its bar of 58.8 ps, clock slew 35.5 ps).
- The project's own checks with their bad inputs, all run on run H and
  again on run J: scan shift through every chain, the four-state reset
  check, the target check (every target but the project's port skew), and
  the frozen check of the 880 MHz revision.
- The hand-off views of both revisions, written on run H and, for release
  1.1's 880 MHz revision, on run J (`make views`, `make views
  VIEWS_REVISION=880`, in `build/views/`).
- Mutant 30 is killed by the bench phase `retried_miss_count`.
- The four mutants that survive the bench (1, 27, 92 and 108) are proved
  equivalent (`make mutant-proofs`, and `make table-proofs` with 401 runs a
  bank, all passed on the RTL of commit 9e585bb), and every bad input of
  `make proof-cases` fails as it must (`doc/verification.rst`, section 6.2).
  One weakness of those bad inputs stays listed there.

Open:

- Port-register skew on the project's 30 ps target: 43.6 ps at the slow
  corner on run H, extracted (23.4 ps fast); sign-off's own port skew check
  reads 33.1 ps and passes (`signoff/pending`, row `port_skew`). The plan's
  port-budget section stated that every port register lies within 30 ps of
  the mean clock arrival; it now gives the measured figures. The released
  base's tree is frozen, so both revisions carry the miss.
- Hold buffers: 13,419 in run H against the closure's aim of half of run E's
  10,920. The repair round's 12 ps margin buffers every path with 5 to 12 ps
  of hold slack (8,751 buffers), to cover the hold lost once its own new
  wires are routed (7.4 ps in run H). A smaller margin needs a second repair
  round on the routed database, whose router stopped in run G on scan enable
  pins without an access point (`DRT-1231`, cause not known).
- The all-miss walk runs at about 38 cycles per extent against the plan's aim
  of 17, because each bank keeps two write-back buffers until the write
  response.
- `make signoff` ends with an error, since the project's target check fails
  on the port-register skew above; all else that it runs passes (run I,
  `runs/project_checks_run_i.txt`; run J, `runs/project_checks_run_j.txt`).
- A `make signoff` of release 1.1 from an empty build folder was not run.
  Run J reused run I's base revision through the stage hashes, after the
  hashes of its ECO and final stages were renamed by hand once, because the
  hash of the base's ECO settings no longer takes in the 880 MHz section
  (`runs/rev880_recovery.rst`, section 6).
- The ECO sessions read setup on paths from input ports about 16 ps
  optimistic against sign-off, because they choose the port delays'
  reference register before reading the parasitics; the recovery round
  keeps a 17 ps margin for it. The recovery round's session also read
  -2,477 ps of setup after its passes, which a new session and sign-off do
  not read; its cause was not found (`runs/rev880_recovery.rst`, section 4).
- The flow's ECO sessions read input hold at the slow corner against an
  earlier reference register than sign-off's, since they load both corners
  at once (`runs/run_h.rst`, section 5): the 880 MHz round read -1.9 ps
  where sign-off reads +12.8 ps. It is pessimistic, and was not changed.
- `make -n signoff` is not a dry run: make runs the recipe's lines that call
  `$(MAKE)` even under `-n`, so it starts both sign-off runs
  (`runs/run_i.rst`, section 4).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `clone_engine.sv` is the top |
| `tb/` | The testbench, the reference model, the AXI4 memory model and the macro models |
| `model/` | Murphi models of the refcount bank (`make model`) |
| `constraints/` | SDC by mode and revision: `func.sdc`, `shift.sdc`, `func_880.sdc`, `shift_880.sdc` |
| `flow/` | The Tcl flow over OpenROAD-flow-scripts, driven by `flow/flow.mk` |
| `scripts/` | The project's own checks, the cell count and the power and timing comparisons |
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

The detailed router needs about 48 GB at this size (run H's peak was 47.6 GB
with twelve threads), so the route stage and the ECO rounds need at least 64
GiB of memory and swap together (`make route-memory`); run H ran with 47 GiB
of memory and a 40 GiB swap file, of which up to 17 GiB was used. Each of the
router's two passes over the whole block took about half an hour in run H.
Run H's `make signoff` flow took 3 h 24 min from an empty build folder to
GDS with twelve threads, and its full sign-off run 69 min with eleven cores.
Run I's whole `make signoff` took 4 h 41 min: the flow 3 h 28 min with
twelve threads (detailed route 59 min, peak 48.9 GB for the process, with
about 20 GiB of swap in use), and the two release sign-off runs side by side
on seven cores each, 71 and 73 min. A clean clone of release 1.0 took 5 h 44
min for the same command with the same figures. Release 1.1's 880 MHz
stage (both rounds, fill and GDS) took about 38 min with eight threads, and
its release sign-off run took 88 min on eight cores.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command: the bench, mutants and coverage on the RTL (sign-off groups lock, design, bench, mutants, coverage), the flow through global placement with its checks, `signoff run --early` on the placed database, and the floorplan and scan checks with their bad inputs. CI runs it step by step through `.ci/run`, with fast global placement. |
| `make bench` | The testbench alone |
| `make mutants` | The bench and the mutants |
| `make model` | Both Murphi models |
| `make place` | Synthesis, floorplan and placement |
| `make signoff` | The flow to GDS in both revisions, then the full sign-off run of each (side by side, `SIGNOFF_JOBS` cores each; `SIGNOFF_FLAGS=--release` for the release bars) beside the project's own checks |
| `make project-checks` | The project's own checks in turn: frozen, targets, scan shift, four-state reset and their bad inputs |
| `make final`, `make final-880` | The flow to GDS of the base revision, and the 880 MHz revision's ECO rounds to GDS (release 1.0's with `REV880_ROUNDS=vt`) |
| `make power-report` | Power by group, flavor and corner of the 880 MHz revision's final database, or of the base with `POWER_REVISION=base`, with the workload's activity from that revision's sign-off run, into `build/power/` |
| `make views` | The hand-off views of the final database of the base revision, or of the 880 MHz revision with `VIEWS_REVISION=880`, in `build/views/` |
| `make check-frozen`, `make frozen-cases` | Macros and supply shapes of the 880 MHz revision against the base, and the check's bad inputs |
| `make correlation` | Stage-by-stage slack of the worst endpoints against extraction |
| `make run-pictures` | Placement, router markers, congestion and clock arrival pictures of a routed run |
| `make check-targets` | The targets that sign-off does not measure, on a database |
| `make scan-shift`, `make x-check` | Scan shift and four-state reset simulations of a netlist |
| `make lint` | Verilator lint of the RTL |

Build results go to `build/`, which may be a link to a cache folder.
