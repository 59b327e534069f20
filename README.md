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
and whose shift-mode constraints time `scan_en` (finding 33), with the
testbench of commit b9620d5. Its 850 MHz revision was read by a partial
sign-off run at commit 9348df7 (every check but `routing` and `record`,
`runs/signoff_partial_run_k.txt`) and by `make check-targets`. No full
sign-off run of run K was made, so the figures in `runs/signoff.csv` are
still run H's and run J's.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Size | about 50,000 instances; sign-off allows 150,000 logic cells in synthesis | size check passes, 145,952 cells in synthesis, 164,433 placed | run K, sign-off size |
| SRAM macros | 21 at 8 banks | 17 at 6 banks | same |
| Outline at RTL freeze | 52% utilization, about 1.5:1; die area goal at most 75,200 um2 | die 334.638 x 224.640 um (75,173 um2, goal passes), utilization 56.0% after the tree and hold buffers | run K, sign-off goals and `make check-targets` |
| Clock, slow corner, after the tree | 850 MHz (1.176 ns) | +40.2 ps after repair, hold +5.0 ps (placement estimate) | run K, tree stage |
| Sign-off setup, func | met | met, WNS +40.3 / +223.7 / +287.0 ps at the slow, typical and fast corners | run K, sign-off slack (partial run) |
| Sign-off hold | met at every corner, both modes | met, +16.7 / +15.2 / +8.3 ps at the slow, typical and fast corners, both modes | run K, sign-off slack (partial run) |
| `scan_en`, shift mode | timed from its 5,000 ps external delay at 10 ns (integration notes, section 4) | met with the shift constraints of this commit: setup +3,483.6 ps, hold +72.1 ps on `clk_core`; sign-off's partial run, at commit 9348df7 before its own bound was added, read -5,081 ps into the register chain's `clk_reg` flops (81 endpoints), against the one-period crossing bound | run K, `make scan-enable-timing` with the extraction of `make check-targets`; sign-off slack (partial run) |
| Skew at port registers | 30 ps (project's check); 58.8 ps (sign-off's bar) | project's check 37.6 ps at the slow corner (open), 25.5 ps fast; sign-off clocks not read on run K | run K, `make check-targets` |
| SRAM clock ahead of its driving flops | about 30 ps early | 17 of 17 ahead, worst 0.0 ps, mean 25.4 ps | run K, `make check-targets` |
| Clock slew | 60 ps (typical) | not read on run K (run H 35.5 ps) | run H, sign-off clocks |
| Signal slew and capacitance | 0.32 ns; Liberty limits | passes (13 of 13 items) | run K, sign-off electrical (partial run) |
| SLVT share | at most 25% (15% in the base revision) | 5.4% (8,958 of 164,433 cells) | run K, `make check-targets` |
| Hold buffers | as few as hold needs; the closure aimed at half of run E's 10,920 | 13,654 (4,547 at the tree, 9,107 in the repair round), open | run K, `runs/run_k.rst` |
| Global routing | no overflow | no overflow | run K |
| Detailed routing | clean | the router's own check reads 0 after the repair round; sign-off routing not run on run K | run K, repair round |
| DRC | no class beyond a stock block's | not finished in the partial run (run H passes) | run K, sign-off drc |
| LVS (connectivity) | clean | passes (7 of 7 items) | run K, sign-off lvs (partial run) |
| RTL against the final netlist | equal | passes | run K, sign-off rtl (partial run) |
| Aligned 1 MiB extent, within a request | at most 4.0 cycles (`bench_extent_cycles`) | 2.62 | run K, sign-off bench |
| Requests of one aligned extent each | about 8.3 cycles a request (interface, section 7) | 8.28 | `make bench-figures` at commit b9620d5 (`single_extent_stream`) |
| Back-to-back updates of one line | at most 1.0 cycle | 1.00 | run K, sign-off bench |
| All-miss extent, every victim dirty, six banks | about 50 cycles (interface, section 7); the plan's aim was 17 | 49.57 | `make bench-figures` at commit b9620d5 (`miss_dirty`) |
| All-miss extent in the workload | reported | 38.5, with part of the bank caches holding no valid line, so many fills evict nothing | run K, sign-off bench |
| Testbench | every run passes | 15 of 15 | run K, sign-off bench (partial run) |
| Gate simulation | every run, synthesised and final netlists, random starts | 22 of 22 | run K, sign-off gatesim (partial run) |
| Coverage | 90% of lines and branches | passes (3 of 3 items); the percentages of this partial run were not read | run K, sign-off coverage (partial run) |
| Mutants | 85% of 30, 70% of 20 in control logic | 28 of 30, 18 of 20; the four survivors proved equivalent | sign-off mutants on the RTL of 125ef01 and testbench of b9620d5; `make mutant-proofs`, `make table-proofs` |
| Reserved M7 tracks | every third track over the block, no shape on them | 1,743 tracks blocked; no wire, via, strap or pin on them | run K, `make check-targets` |
| Setup margin for the 880 MHz revision | goal 40 ps at 850 MHz | +40.3 ps | run K, sign-off slack (partial run) |
| Static IR drop | at most 3% per rail | not finished in the partial run (run H 2.87%, 20.1 mV) | run K, sign-off ir |
| Power | report | the power check passes; its figure is printed at the end of a run, which the partial run did not reach (run H 123.2 mW) | run K, sign-off power (partial run) |
| Sign-off verdict, 850 MHz | SIGNOFF PASS | not signed off: partial run only, 17 checks passed and slack failed on `scan_en` alone before the run was stopped | run K, `runs/signoff_partial_run_k.txt` |
| Sign-off verdict, 880 MHz | SIGNOFF PASS | not signed off: no sign-off run | run K |

## The two revisions

The 880 MHz revision is run K's base database after the threshold round and
the recovery round (`make final-880`, `REV880_ROUNDS = vt recover`). The
figures below are the flow's own, from the rounds' sessions with extracted
parasitics at the slow corner, and from sign-off's partial run where it is
named. Neither revision of run K has had a full sign-off run.

| Figure | 850 MHz, run K | 880 MHz, run K |
|---|---|---|
| clk_core period | 1.176 ns | 1.136 ns |
| Setup WNS, func, slow, flow's session | +40.3 ps | +7.4 ps after the threshold round; not read after the recovery round, whose own session reads -2,548.7 ps, the artifact of run J |
| Hold WNS, func, flow's session | +8.3 ps | +12.4 ps in the recovery round's session |
| Rounds on the routed database | repair, threshold (171 cells to SLVT) | threshold (25 cells to SLVT), recovery (54,522 cells to slower flavors) |
| SLVT share | 5.4% (`make check-targets`) | 1.12% (1,939 of 172,631 cells, the round's count) |
| Sign-off | partial run: 17 checks passed, and slack failed on `scan_en` alone under the shift constraints before their fix | not run |

## Releases

Release 1.0 (commit c1034b3, runs H and I) and release 1.1 (commit 77866f2,
run J, its 880 MHz revision with the recovery round) were signed off with
the release bars. Both carry the three design bugs that commit 125ef01 mends
(write data held until its address was taken at the AXI4 port, a request
with held-back descriptors completing OK after the error was cleared, and a
register port reset turning a cut read into a write), and their shift-mode
sign-off did not time `scan_en`. Their records stay in `runs/` (`run_h.rst`,
`run_i.rst`, `rev880_recovery.rst`) and their figures in the tables of
`runs/runs.rst`. No release has been made from run K.

To rebuild run K: on a machine with the tools below and at least 64 GiB of
memory and swap together, in a clean checkout with an empty `build/`, run
`make signoff NUM_CORES=12 CORES=14`. Run K ran the flow part of this
command from an empty build folder (`make final final-880 power-sources
NUM_CORES=12 CORES=14`); the sign-off part was not run in full.

## Status

**Not signed off.** The three design bugs and the scan-enable timing of
review findings 30 to 33 are mended in the RTL and constraints, and run K
laid the block out again from synthesis for both revisions. Run K's full
sign-off runs were not made: the flow ended at 20:36 (850 MHz) and
21:18 (880 MHz), too late for a full run of either revision before this
commit. A partial sign-off run of the 850 MHz revision, with every check but
`routing` and `record`, passed 17 checks before it was stopped, among them
bench, gatesim, rtl, equiv, lvs, electrical and power, and failed slack on
`scan_en` alone: once timed, its paths into the `clk_reg` scan flops fell
under the one-period crossing bound. The shift constraints now bound
`scan_en` to one shift period from the pin, which `make scan-enable-timing`
reads as met (+3,483.6 ps), and sign-off has not yet read them
(`runs/run_k.rst`, section 3). Releases 1.0 and 1.1 stay signed off for
what they are, and carry the bugs.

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
  shift mode times `scan_en` from its input delay (finding 33).
- The flow from synthesis to GDS at full size with the timing ECO in rounds
  by kind: repair, threshold, slew and recovery rounds.
- Run K's flow for both revisions from an empty build folder, and the
  project's target check on its 850 MHz revision (`runs/run_k.rst`).
- The measurement runs `miss_dirty` and `single_extent_stream` (`make
  bench-figures`).
- The four mutants that survive the bench (1, 27, 92 and 107, which run E's
  draw numbered 108) are proved equivalent (`make mutant-proofs`, and `make
  table-proofs` with 401 runs a bank, all passed on the RTL of commit
  9e585bb, whose intake, refcount bank and in-flight table are unchanged
  since), and every bad input of `make proof-cases` fails as it must
  (`doc/verification.rst`, section 6.2). One weakness of those bad inputs
  stays listed there.

Open:

- Port-register skew on the project's 30 ps target: 37.6 ps at the slow corner (open), 25.5 ps fast on run
  K, extracted; sign-off's own port skew check reads a figure not yet read on run K (33.1 ps on run H)
  and passes (`signoff/pending`, row `port_skew`).
- Hold buffers: 13,654 (4,547 at the tree, 9,107 in the repair round) in run K against the closure's aim of
  half of run E's 10,920. The repair round's 12 ps margin buffers every path
  with 5 to 12 ps of hold slack, to cover the hold lost once its own new
  wires are routed. A smaller margin needs a second repair round on the
  routed database, whose router stopped in run G on scan enable pins without
  an access point (`DRT-1231`, cause not known).
- The all-miss rate with every victim dirty is 49.57 cycles per extent with
  six banks, against the plan's aim of 17, because each bank's two
  write-back buffers hold a line until its write response. The workload's
  figure of 38.5 is taken while part of the bank caches hold no valid line.
- Run K's sign-off: both revisions need a full run with `--record` (the
  figures move beyond the record check's 2%, because the shift mode now
  times `scan_en` and the layout is new), then a run with `--release`, and
  the project's checks beside them (`make project-checks`). The shift
  constraints' bound on `scan_en` is read as met only by `make
  scan-enable-timing` so far. Until then the
  hand-off views, the integration notes' sign-off figures (mean clock
  arrival, IR drop and power) and the release rows stay those of run H and
  run J, which carry the old RTL.
- The ECO sessions read setup on paths from input ports about 16 ps
  optimistic against sign-off, because they choose the port delays'
  reference register before reading the parasitics; the recovery round
  keeps a 17 ps margin for it (`runs/rev880_recovery.rst`, section 3).
- The flow's ECO sessions read input hold at the slow corner against an
  earlier reference register than sign-off's, since they load both corners
  at once (`runs/run_h.rst`, section 5). It is pessimistic, and was not
  changed.
- `make -n signoff` is not a dry run: make runs the recipe's lines that call
  `$(MAKE)` even under `-n`, so it starts both sign-off runs
  (`runs/run_i.rst`, section 4).
- The bench phase for held-back descriptors depends on timing; it fails
  rather than passes when it misses its window, and the limits of the new
  phases are listed in `doc/verification.rst`.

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

The detailed router needs about 48 GB at this size (run K's peak was 47.6
GB with twelve threads, 48.7 GB for the process), so the route stage and the
ECO rounds need at least 64 GiB of memory and swap together (`make
route-memory`); run K ran with 47 GiB of memory and a 40 GiB swap file, of
which up to 22 GiB was used. Run K's flow took 4 h 35 min from an empty
build folder to the 850 MHz revision's GDS and 5 h 17 min to the 880 MHz
revision's, with twelve threads (`runs/run_k.rst`, section 2); run I's took
3 h 28 min to both. A full sign-off run took 71 to 88 min in runs I and J.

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
| `make final`, `make final-880` | The flow to GDS of the base revision, and the 880 MHz revision's ECO rounds to GDS (release 1.0's with `REV880_ROUNDS=vt`) |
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
