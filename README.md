# Mangart-CLN clone engine

`clone_engine` is the clone engine of an all-flash array controller. It turns a
clone of a logical block range into reference-count increments: it walks the
source map through a descriptor cache, adds one to the 16-bit counter of every
shared 16 KiB physical block in six address-interleaved refcount banks, writes
destination records to a ring in memory, and sends what cannot be shared to the
copy DMA as copy descriptors. It is one flat ASAP7 block with 17 SRAM macros at
this bank count, one AXI4 master, a request port, a completion port, a copy
port and a register port on its own clock.

![Routing layers of run K](runs/run_k_routing.png)

Run K's final GDS, routing layers only (`make gds-picture`): M2 blue, M3 red,
M4 green, M5 orange, M6 cyan, M7 violet. The 880 MHz revision keeps every
cell and wire of it and changes only threshold flavors.

## Targets and results

Each row names the run that gave its figure. Run K (`runs/run_k.rst`) is the
flow of `make signoff` from synthesis on an empty build folder at commit
125ef01, whose RTL mends the three design bugs of review findings 30 to 32
and whose shift-mode constraints time `scan_en` (finding 33). Its 880 MHz
revision was made again from run K's base database with the rounds of commit
27caa4f (section 4 of the record). The sign-off figures come from the full
runs of commit 557e4df (850 MHz, `--record`, `runs/signoff_run_k.txt`) and
the 880 MHz revision's full run with `--record` on the second rounds (`runs/signoff_880_run_k.txt`); the base revision's release run (`runs/signoff_release_run_k.txt`) read the same figures, and the project's own checks from `make project-checks`
(`runs/project_checks_run_k.txt`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Size | about 50,000 instances; sign-off allows 150,000 logic cells in synthesis | size check passes, 145,935 cells in synthesis, 164,433 placed | run K, sign-off size and placement |
| SRAM macros | 21 at 8 banks | 17 at 6 banks | same |
| Outline at RTL freeze | 52% utilization, about 1.5:1; die area goal at most 75,200 um2 | die 334.638 x 224.640 um (75,173 um2, goal passes), utilization 56.0% after the tree and hold buffers | run K, sign-off goals and `make check-targets` |
| Clock, slow corner, after the tree | 850 MHz (1.176 ns) | +40.2 ps after repair, hold +5.0 ps (placement estimate) | run K, tree stage |
| Sign-off setup, func | met | met, WNS +40.3 / +223.7 / +287.0 ps at the slow, typical and fast corners | run K, sign-off slack |
| Sign-off setup, shift | met | met, +276.0 / +524.4 / +665.2 ps | run K, sign-off slack |
| Sign-off hold | met at every corner, both modes | met, +16.7 / +15.2 / +8.3 ps at the slow, typical and fast corners, both modes | run K, sign-off slack |
| `scan_en`, shift mode | timed from its 5,000 ps external delay, within one shift period (integration notes, section 4) | met, worst setup +3,483.3 ps at the slow corner; `make scan-enable-timing` reads +3,483.6 ps setup and +72.1 ps hold | run K, sign-off slack (shift reports) |
| Skew at port registers | 30 ps (project's check); 58.8 ps against the mean arrival (sign-off's bar) | project's check 37.6 ps at the slow corner (open), 25.5 ps fast; sign-off 18.8 ps | run K, `make check-targets` and sign-off clocks |
| SRAM clock ahead of its driving flops | about 30 ps early | 17 of 17 ahead, worst 0.0 ps, mean 25.4 ps | run K, `make check-targets` |
| Clock slew | 60 ps (typical) | 37.7 ps | run K, sign-off clocks |
| Signal slew and capacitance | 0.32 ns; Liberty limits | met, worst 0.263 ns and 16.3 of 23.0 fF | run K, sign-off electrical |
| SLVT share | at most 25% (15% in the base revision) | 5.4% (8,958 of 164,433 cells); 1.05% in the 880 MHz revision (1,814 of 172,631 cells) | run K, `make check-targets`; the 880 MHz rounds |
| Hold buffers | as few as hold needs; the closure aimed at half of run E's 10,920 | 13,654 (4,547 at the tree, 9,107 in the repair round), open | run K, `make check-targets` |
| Global routing | no overflow | no overflow | run K |
| Detailed routing | clean | 0 rule violations, 0 shorts, 0 opens | run K, sign-off routing |
| DRC | no class beyond a stock block's | 0 violations; 80,332 markers in 18 rules that stock blocks break too | run K, sign-off drc |
| LVS (connectivity) | clean | passes (7 of 7 items) | run K, sign-off lvs |
| RTL against the final netlist | equal | passes | run K, sign-off rtl and equiv |
| Aligned 1 MiB extent, within a request | at most 4.0 cycles (`bench_extent_cycles`) | 2.62 | run K, sign-off bench |
| Requests of one aligned extent each | about 8.3 cycles a request (interface, section 7) | 8.28 | `make bench-figures` at commit b9620d5 (`single_extent_stream`) |
| Back-to-back updates of one line | at most 1.0 cycle | 1.00 | run K, sign-off bench |
| All-miss extent, every victim dirty, six banks | about 50 cycles (interface, section 7); the plan's aim was 17 | 49.57 | `make bench-figures` at commit b9620d5 (`miss_dirty`) |
| All-miss extent in the workload | reported | 38.5, with part of the bank caches holding no valid line, so many fills evict nothing | run K, sign-off bench |
| Testbench | every run passes | 15 of 15 | run K, sign-off bench |
| Gate simulation | every run, synthesised and final netlists, random starts | 22 of 22 | run K, sign-off gatesim |
| Coverage | 90% of lines and branches | 98.97% of lines, 98.26% of branches | run K, sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control logic | 28 of 30, 18 of 20; the four survivors proved equivalent | run K, sign-off mutants; `make mutant-proofs`, `make table-proofs` |
| Scan shift, four-state reset | every chain shifts; no control output unknown after reset | 16 chains, 35,726 flops, 0 mismatches; passes | run K, `make scan-shift`, `make x-check` |
| Reserved M7 tracks | every third track over the block, no shape on them | 1,743 tracks blocked; no wire, via, strap or pin on them | run K, `make check-targets` |
| Setup margin for the 880 MHz revision | goal 40 ps at 850 MHz | +40.3 ps | run K, sign-off slack |
| Static IR drop | at most 3% per rail | VDD 2.13%, VSS 2.82% (19.8 mV) | run K, sign-off ir |
| Power | report | 122.8 mW on the workload at the typical corner, 94.3 mW of it in the macros | run K, sign-off power |
| Sign-off verdict, 850 MHz | SIGNOFF PASS | SIGNOFF PASS with the release bars (29 checks passed, `runs/signoff_release_run_k.txt`), and with `--record` (28 passed) | run K |
| Sign-off verdict, 880 MHz | SIGNOFF PASS | SIGNOFF PASS with `--record` (29 checks passed, frozen among them, `runs/signoff_880_run_k.txt`); its release run was stopped unfinished | run K, 880 MHz rounds of commit 27caa4f |

## The two revisions

The 880 MHz revision is run K's base database after a threshold round, the
recovery round and a last threshold round (`make final-880`, `REV880_ROUNDS
= vt recover vt`), which swap flavors only. The figures below are
sign-off's, except where the rounds are named.

| Figure | 850 MHz, run K | 880 MHz, run K |
|---|---|---|
| clk_core period | 1.176 ns | 1.136 ns |
| Setup WNS, func, slow | +40.3 ps | +5.8 ps (+165.3 / +240.4 ps typical and fast) |
| Hold WNS, both modes | +8.3 ps (fast) | +11.1 ps (fast) |
| Rounds on the routed database | repair, threshold (171 cells to SLVT) | threshold (25 cells to SLVT), recovery (53,134 cells to slower flavors), threshold (none needed) |
| SLVT share | 5.4% (`make check-targets`) | 1.05% (1,814 of 172,631 cells, the rounds' count) |
| Power on the workload, typical | 122.8 mW | 124.7 mW |
| Static IR drop, VDD and VSS | 2.13%, 2.82% | 2.18%, 2.89% |
| Sign-off | SIGNOFF PASS, release bars | SIGNOFF PASS, `--record`; release run stopped unfinished |

## Releases

Release 1.0 (commit c1034b3, runs H and I) and release 1.1 (commit 77866f2,
run J, its 880 MHz revision with the recovery round) were signed off with
the release bars. Both carry the three design bugs that commit 125ef01 mends
(write data held until its address was taken at the AXI4 port, a request
with held-back descriptors completing OK after the error was cleared, and a
register port reset turning a cut read into a write), and their shift-mode
sign-off did not time `scan_en`. Their records stay in `runs/` (`run_h.rst`,
`run_i.rst`, `rev880_recovery.rst`) and their figures in the tables of
`runs/runs.rst`. The base revision of run K passes the release bars; no release is named from run K, because the 880 MHz revision's release run was stopped before its end.

To rebuild run K: on a machine with the tools below, in a clean checkout
with an empty `build/`, run `make signoff NUM_CORES=12 CORES=14` as root, or
as a user who has at least 80 GiB of memory and swap together (see Tools). Run K ran the flow part of this
command from an empty build folder (`make final final-880 power-sources
NUM_CORES=12 CORES=14`), then made the 880 MHz rounds again with the same
thread count after commit 27caa4f (`make final-880 NUM_CORES=12`), and the
sign-off runs and project checks by hand, each as the target runs it.

## Status

**Not signed off as a whole: sign-off passes in both revisions, and one
project target is missed.** Run K's base revision ends in SIGNOFF PASS with
the release bars, and its 880 MHz revision in SIGNOFF PASS with `--record`;
the latter's run with the release bars was stopped after 12 of its checks,
all passed, because it could not end in the time left. Run K
carries the RTL of commit 125ef01, which mends the three design bugs of
review findings 30 to 32, and the shift constraints that time `scan_en`
(finding 33). Every project check passes but the target check, which fails
on the port-register skew alone: 37.6 ps at the slow corner against the
project's 30 ps, a target that five attempts on the clock tree have missed
(`signoff/pending`, row `port_skew`), so `make signoff` exits with an error
for that reason.

Closed, in this repository:

- The specification (`doc/`): the plan with its derived floorplan, clocking,
  sizes and margins, the interface of every port and register, the
  integration notes and the review table, with the statements that
  verification at the ports found false or missing corrected (copy port
  rate, write data order, register access bound and power-up, STATUS bits,
  moves of the base registers, ring consumption, the repair after a failed
  write-back, throughput scopes, request headers, the 880 MHz uncertainty).
- The two Murphi models of the refcount bank (`make model`).
- The RTL of every unit at full size, with the three design bugs of review
  findings 30 to 32 mended at commit 125ef01, and the testbench written from
  the specification with its reference model. Each bug has a bench phase
  that fails on the RTL of commit 846782f and passes on the mended RTL
  (`doc/verification.rst`, section 4): `writeback_stall` (a slave that gives
  `axi_awready` only after `axi_wvalid`), `errors` (an error cleared while a
  request's descriptors are held back) and `reset_reg` (reads and writes cut
  by a register port reset).
- Constraints for the functional and scan shift modes of both revisions; the
  shift mode times `scan_en` from its input delay within one shift period
  (finding 33), and sign-off reads it as met.
- The flow from synthesis to GDS at full size with the timing ECO in rounds
  by kind: repair, threshold, slew and recovery rounds.
- Run K for both revisions: the flow from an empty build folder, sign-off
  runs of both revisions (SIGNOFF PASS in both, the base with the release bars), and the project's checks: frozen
  check, scan shift, four-state reset and every bad input pass, and the
  target check passes all but the port skew below
  (`runs/project_checks_run_k.txt`).
- The measurement runs `miss_dirty` and `single_extent_stream` (`make
  bench-figures`).
- The four mutants that survive the bench (1, 27, 92 and 107, which run E's
  draw numbered 108) are proved equivalent (`make mutant-proofs`, and `make
  table-proofs` with 401 runs a bank, all passed on the RTL of commit
  9e585bb, whose intake, refcount bank and in-flight table are unchanged
  since), and every bad input of `make proof-cases` fails as it must
  (`doc/verification.rst`, section 6.2). One weakness of those bad inputs
  stays listed there.
- `make -n signoff` prints the sign-off runs instead of starting them.
- The flow on a machine with less than 80 GiB of memory and swap: the route
  stage adds the swap it lacks as files in `build/swap/` (`make
  route-memory`, as root). In run L, `make signoff` from an empty build
  folder on a machine of 47.2 GiB with no swap, the detailed route and the
  repair round's route used up to 64.4 and 65.4 GiB of memory and swap
  together, and the flow went on to both revisions' GDS in 5 h 8 min
  (`runs/run_l.rst`).
- The bench's `errors` run ends with a core reset after which every
  register must read its reset value, with the captured line, RING_PRODUCE
  and each read-write register holding other values before it; run by hand
  on copies of the RTL, it fails where the reset of the captured address,
  the captured data, the map base or the ring base is removed.

Open:

- Port-register skew on the project's 30 ps target: 37.6 ps at the slow
  corner, 25.5 ps fast on run K, extracted (`signoff/pending`, row
  `port_skew`). Sign-off's own port skew, against the mean arrival, reads
  18.8 ps and passes its bar.
- Hold buffers: 13,654 (4,547 at the tree, 9,107 in the repair round) in run
  K against the closure's aim of half of run E's 10,920. The repair round's
  12 ps margin buffers every path with 5 to 12 ps of hold slack, to cover
  the hold lost once its own new wires are routed. A smaller margin needs a
  second repair round on the routed database, whose router stopped in run G
  on scan enable pins without an access point (`DRT-1231`, cause not known).
- The all-miss rate with every victim dirty is 49.57 cycles per extent with
  six banks, against the plan's aim of 17, because each bank's two
  write-back buffers hold a line until its write response. The workload's
  figure of 38.5 is taken while part of the bank caches hold no valid line.
- The ECO sessions read setup on paths from input ports about 16 ps
  optimistic against sign-off, because they choose the port delays'
  reference register before reading the parasitics; the recovery round
  keeps a 17 ps margin for it (`runs/rev880_recovery.rst`, section 3).
- The recovery round's session reads a worst setup slack of -2,548.9 ps
  after its passes, while its path searches and sign-off read the same
  database as met; the cause was not found, and the round's decisions rest
  on the path searches.
- The flow's ECO sessions read input hold at the slow corner against an
  earlier reference register than sign-off's, since they load both corners
  at once (`runs/run_h.rst`, section 5). It is pessimistic, and was not
  changed.
- The bench phase for held-back descriptors depends on timing; it fails
  rather than passes when it misses its window, and the limits of the new
  phases are listed in `doc/verification.rst`.
- `make signoff` from an empty build folder on a machine with no swap has
  not been seen to end: run L's sign-off runs, started at 17:31 after both
  revisions' GDS, were stopped unfinished by the end of its working session
  (they took about 2 h in run K). Its repair
  round's route took five passes where run K's took three, for a reason not
  looked into, and none of its databases was read by sign-off.
- The 880 MHz revision's release run: started at 02:24 beside the end of
  its record run and stopped at 03:06 with 12 checks passed, so no release
  is named from run K (`runs/run_k.rst`, section 7).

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

The detailed router's process peaked at 48.7 GB resident in run K, with
twelve threads, while the machine's 47 GiB of memory was full and up to 22
GiB of swap was in use (24 GiB in run F). So the route stage and the ECO
rounds need memory and swap together of about 71 GiB, and the flow asks for
80 GiB (`ROUTE_MEMORY_GIB`). Before the route stage, `make route-memory` (run
by every target that reaches it) switches on swap files left in
`build/swap/` and, where memory and swap still fall short, adds the
shortfall, rounded up to whole GiB, as a new swap file there and switches it
on: 33 GiB on a machine of 47.2 GiB with no swap. That needs root, a file
system that takes swap files and the free space on the build disk; where one
is missing, or with `ROUTE_SWAP=no`, the target stops with what is short. The
files stay switched on after the flow, and `make swap-off` switches them off
and deletes them (an active swap file can't be deleted, so run it before
removing `build/`). Run K ran with 47 GiB of memory and a 40 GiB swap file,
made by hand. Run K's flow took 4 h 35 min from an empty
build folder to the 850 MHz revision's GDS and 5 h 17 min to the 880 MHz
revision's, with twelve threads (`runs/run_k.rst`, section 2); run I's took
3 h 28 min to both. A full sign-off run took 71 to 88 min in runs I and J,
and 1 h 54 min in run K on seven jobs beside the other revision's run, with
the routing check ending last.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command: the bench, mutants and coverage on the RTL (sign-off groups lock, design, bench, mutants, coverage), the flow through global placement with its checks, `signoff run --early` on the placed database, and the floorplan and scan checks with their bad inputs. CI runs it step by step through `.ci/run`, with fast global placement. |
| `make bench` | The testbench alone |
| `make bench-figures` | The measurement runs `miss_dirty` and `single_extent_stream` on the bench that `make bench` built |
| `make mutants` | The bench and the mutants |
| `make model` | Both Murphi models |
| `make place` | Synthesis, floorplan and placement |
| `make signoff` | The flow to GDS in both revisions, then the full sign-off run of each (side by side, `SIGNOFF_JOBS` cores each; `SIGNOFF_FLAGS=--release` for the release bars) beside the project's own checks |
| `make project-checks` | The project's own checks in turn: frozen, targets, scan shift, four-state reset and their bad inputs |
| `make final`, `make final-880` | The flow to GDS of the base revision, and the 880 MHz revision's ECO rounds to GDS (the threshold round alone, as in release 1.0, with `REV880_ROUNDS=vt`) |
| `make route-memory`, `make swap-off` | Memory and swap for the router, with a swap file added where they fall short of 80 GiB (run before the route stage), and those files switched off and deleted |
| `make power-report` | Power by group, flavor and corner of the 880 MHz revision's final database, or of the base with `POWER_REVISION=base`, with the workload's activity from that revision's sign-off run, into `build/power/` |
| `make views` | The hand-off views of the final database of the base revision, or of the 880 MHz revision with `VIEWS_REVISION=880`, in `build/views/` |
| `make check-frozen`, `make frozen-cases` | Macros and supply shapes of the 880 MHz revision against the base, and the check's bad inputs |
| `make correlation` | Stage-by-stage slack of the worst endpoints against extraction |
| `make run-pictures` | Placement, router markers, congestion and clock arrival pictures of a routed run |
| `make check-targets` | The targets that sign-off does not measure, on a database |
| `make scan-enable-timing` | Setup and hold from `scan_en` in shift mode on the final database, with the extraction of `make check-targets` |
| `make scan-shift`, `make x-check` | Scan shift and four-state reset simulations of a netlist |
| `make lint` | Verilator lint of the RTL |

Build results go to `build/`, which may be a link to a cache folder.
