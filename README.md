# Mangart-CLN clone engine

`clone_engine` is the clone engine of an all-flash array controller. It turns a
clone of a logical block range into reference-count increments: it walks the
source map through a descriptor cache, adds one to the 16-bit counter of every
shared 16 KiB physical block in six address-interleaved refcount banks, writes
destination records to a ring in memory, and sends what cannot be shared to the
copy DMA as copy descriptors. It is one flat ASAP7 block with 17 SRAM macros at
this bank count, one AXI4 master, a request port, a completion port, a copy
port and a register port on its own clock.

![Routing layers of run E](runs/run_e_routing.png)

Run E's final GDS, routing layers only (`make gds-picture`): M2 blue, M3 red,
M4 green, M5 orange, M6 cyan, M7 violet.

## Targets and results

Each row names the run and commit that gave its figure. The RTL is frozen at
commit 460d63f, whose logic equals that of commit 4504e32. Run E is the flow
of commit 9055503 from synthesis to GDS on an empty build folder, without the
timing ECO (`make signoff SKIP_ECO=1 SIGNOFF_FLAGS=--record`); its sign-off
run is the first full one, in both modes. Commit 0a31a27 changed the bench
after that run (see Status). Run E1 is run E's routed database after the
first timing ECO of commit 4a5b0a1 (`make final`, `runs/timing_eco.rst`),
taken to GDS and read by the project's own timing session and target check;
sign-off has not read it yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Size | about 50,000 instances; sign-off allows 150,000 logic cells in synthesis | size check passes | run E, sign-off size check |
| SRAM macros | 21 at 8 banks | 17 at 6 banks | same |
| Outline at RTL freeze | 52% utilization, about 1.5:1 | core 330.318 x 220.320 um (1.50:1, 52.0%), die 334.638 x 224.640 um | floorplan of commit 4504e32, `runs/size_pass.rst` |
| Clock, slow corner, placed | 850 MHz (1.176 ns) | WNS +23.9 ps, TNS 0, ideal clocks | run E, `make timing-report` on `3_place.odb` |
| Clock, slow corner, after the tree | 850 MHz | setup WNS -2.9 ps, hold WNS +5.0 ps, placement parasitics | run E, `make check-targets` on `4_cts.odb` |
| Sign-off setup, func, slow | met | WNS -141.9 ps, 471 of 73,769 endpoints, TNS -8.76 ns (run E); run E1, own reading: -27.5 ps, 6 endpoints, TNS -67.7 ps (open) | run E, sign-off slack; run E1, `runs/timing_eco.rst` |
| Sign-off hold | met at every corner, both modes | WNS -16.2 ps (slow), -24.9 ps (typical), -29.0 ps (fast); 8, 67 and 308 endpoints (run E); run E1, own reading: -19.4 ps, 70 endpoints (open) | same |
| Skew at port registers | 30 ps (project's check); 58.8 ps (sign-off's bar) | sign-off: 62.5 ps on clk_core, slow corner, 8 of 843 over (open); after the tree 82.0 ps slow, 46.4 ps fast (project's check) | run E, sign-off clocks and `make check-targets` on `4_cts.odb` |
| SRAM clock ahead of its driving flops | about 30 ps early | worst -21.4 ps; 15 of 17 ahead, mean 35.8 ps (open) | run E, `make check-targets` on `4_cts.odb` |
| Clock slew | 60 ps (typical) | 178.0 ps at 113 of 35,723 clock pins (run E); run E1, own reading at the slow corner: worst 50.0 ps, none over 60 ps | run E, sign-off clocks; run E1, `runs/timing_eco.rst` |
| Signal slew | 0.32 ns | 167 pins over at the slow corner, worst 0.570 ns (run E); run E1, own reading: 60 pins, worst 0.530 ns (open) | run E, sign-off electrical; run E1, same |
| SLVT share | at most 25% (15% in the base revision) | 6.8% of cells after the tree (run E); 6.9% (run E1) | run E, `make check-targets`; run E1, same |
| Channel density | at most 65% | 42.5% to 53.4% after the tree | same |
| Hold buffers | as few as hold needs | 10,920 after the tree (run E); 12,082 (run E1) | same |
| Global routing | no overflow | no overflow, 26.6% of the resources | run E, `runs/route_trial.rst` |
| Detailed routing | clean | 12,505 violations after two passes (run E); 12,342 after the ECO's two passes (run E1) (open) | runs E and E1, router's count, `runs/timing_eco.rst` |
| DRC | no class beyond a stock block's | 8 rules beyond a stock block's, 245 markers on 157 of 782 windows (open) | run E, sign-off drc |
| LVS (connectivity) | clean | 493 shorts (open) | run E, sign-off lvs |
| Aligned 1 MiB extent | at most 4.0 cycles (`bench_extent_cycles`) | 2.62 | run E, sign-off bench |
| Back-to-back updates of one line | at most 1.0 cycle | 1.00 | same |
| All-miss extent | about 17 cycles (aim, not a limit) | 38.5 | same |
| Testbench | every run passes, under 40 s together | 11 of 11 pass | same |
| Gate simulation | every run, synthesised and final netlists, random starts | 0 of 22 in run E; 22 of 22 with the bench of commit 0a31a27 on the same netlists | run E, sign-off gatesim; separate gatesim run |
| Coverage | 90% of lines and branches | passes (3 of 3) | run E, sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control logic | passes (2 of 2) | same |
| Reserved M7 tracks | every third track over the block, no shape on them | 1,742 tracks blocked; no wire, via, strap or pin on them | run E, `make check-targets` on `6_final.odb` |
| Port skew and SRAM advance, routed | 30 ps; about 30 ps early | 122.1 ps (slow) and 79.0 ps (fast) on clk_core, SRAM worst -16.5 ps, 16 of 17 ahead (run E); 117.5 and 75.3 ps, SRAM worst -15.8 ps (run E1) (open) | runs E and E1, `make check-targets` of commit 88d8bab on `6_final.odb`, extracted |
| Setup margin, project's own reading | goal 40 ps | -141.9 ps at the slow corner (run E), as sign-off reads it; -27.5 ps (run E1) | same |
| Static IR drop | at most 3% per rail | 2.15% on VDD, 2.87% on VSS, worst at `u_intake.u_queue.u_macro` | run E, sign-off ir |
| Power | report | 121.9 mW on the workload at the typical corner, 94.4 mW of it in the macros | run E, sign-off power |
| Routing rules | no violation | 9,729 in 28 rules, 0 of 159,564 nets open (open) | run E, sign-off routing |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL: 19 checks pass, 9 fail (gatesim, rtl, structure, routing, drc, lvs, slack, clocks, electrical), 6 not applicable; structure passes since then, with the fixed port bits listed | run E, `runs/signoff.csv` |

## Status

The design is **not signed off**. Run E's full sign-off run, in both modes,
ended SIGNOFF FAIL with 19 checks passed and 9 failed. Since then the
structure lists are complete, and the first timing ECO has run on run E's
routed database (run E1, `runs/timing_eco.rst`). Run E1 has been read by the
project's own timing session and target check, not yet by a sign-off run.
Every failure of run E that still stands is in `signoff/pending`.

Closed, in this repository:

- The specification (`doc/`): the plan with its derived floorplan, clocking,
  sizes and margins, the interface of every port and register with the
  outcome where requests meet, the integration notes, and the review table.
- The two Murphi models of the refcount bank (`make model`), with both
  deadlock cases of the review; they pass in about a minute.
- The RTL of every unit at full size, frozen at commit 460d63f, and the
  testbench written from the specification with its reference model; all
  eleven runs pass, and the mutant and coverage checks pass.
- Constraints for the functional and scan shift modes, and the flow from
  synthesis to GDS at full size: scan flops and 16 stitched chains, the clock
  tree with the SRAM clock buffers moved up the tree (`flow/balance.tcl`),
  global routing with no overflow, two passes of detailed routing, fill and
  GDS (run E), and the timing ECO on the routed database (run E1). The route
  stage and the ECO's router need 64 GiB of memory and swap together
  (`make route-memory`); both ran beside a 40 GiB swap file with twelve
  threads.
- Sign-off's checks that pass on run E: lock, size, design, placement, grid,
  equiv, bench, coverage, mutants, crossings, parasitics, corners, macros,
  constrained, exceptions, sdc, power, ir and goals. Structure passes on run
  E's netlist with the fixed port bits listed under `[[allow]]`
  (`signoff run --only structure`).
- The project's own checks: scan shift through every chain and the
  four-state reset check of a netlist (`make scan-shift`, `make x-check`), and
  the targets that sign-off does not measure (`make check-targets`), each with
  bad inputs in `tests/cases`. Scan shift through all 16 chains (35,721 scan
  flops) and the four-state reset check passed on run E's final netlist, and
  the three netlist bad inputs failed as expected on run E's final database.
  The target check now reads timing as sign-off does (SPEF read back, kit's
  via resistances); of its seven bad inputs, three were run again with that
  reading on run E's final database and failed as expected, and the other
  four last ran with the earlier reading.
- CI runs the bench, mutants and coverage, the flow through global placement
  with its checks, and the early sign-off.

Open, each with its figure in `signoff/pending` or in the table above:

- Sign-off has not read run E1. Its timing, routing, DRC and LVS figures
  above are the project's own readings and the router's count.
- Timing of run E1, project's own reading: setup misses by 27.5 ps at the
  slow corner (6 endpoints), hold by 19.4 ps (70 endpoints), and 60 pins
  break the signal slew limit, worst 0.530 ns. Run E's sign-off figures
  (setup -141.9 ps, hold -29.0 ps, 167 slew pins, 113 clock slew pins) stand
  in `signoff/pending`. A second ECO round on run E1 is the next step.
- Routing: 12,342 violations remain after the ECO router's two passes (run
  E1; run E left 12,505). On run E sign-off read 9,729 rule violations in 28
  rules (routing, no net open), 493 shorts (lvs) and 245 markers in 8 rules
  beyond a stock block's (drc). Each pass takes over an hour here.
- RTL against the final netlist (sign-off rtl): 1 output, 18,448 register
  next states, 1 reset and 647 macro inputs differ on run E. Synthesis
  re-encodes three state machines, widens three inferred arrays, merges 16
  pairs of flops whose start value is undefined and ties constant flops, so
  registers lose their RTL partner. A trial synthesis with `-nofsm`, the
  arrays mapped to registers as they are read, and `-keepdc` in the fine
  stage gave every register a partner, and sign-off's rtl check then passed
  outputs and macro inputs on that netlist. The reset of
  `u_axi_master.u_b_buffer.skid_valid` (constant, since the write response
  buffer is always read) still differed, and 21 next states were undecided.
  These settings are not yet in the flow, since they need a full run.
- Gate simulation failed in run E's sign-off run because the bench judged the
  completion port before the core reset had acted. With the bench of commit
  0a31a27 a separate gatesim run passed 22 of 22 on run E's netlists; the
  full sign-off run has not been repeated with that bench.
- Clock targets: skew at the port registers (62.5 ps against sign-off's
  58.8 ps on run E; 117.5 ps against the project's 30 ps on run E1) and the
  SRAM clock advance (worst -15.8 ps on run E1, 16 of 17 SRAMs ahead).
- The margins for the 880 MHz revision are kept for the SLVT share and the
  channel density, but the setup margin of about 40 ps is not designed in.
- The route stage needs more memory than the machine has: run E's router
  peaked at 47.8 GB beside up to 19 GiB of swap in use.
- Four mutants of 30 and four of the 20 control mutants survive. Most look
  equivalent or unobservable at the ports (`doc/verification.rst`), but none
  is proved so.
- The all-miss walk runs at about 38 cycles per extent against the plan's aim
  of 17, because each bank keeps two write-back buffers until the write
  response.


## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `clone_engine.sv` is the top |
| `tb/` | The testbench, the reference model, the AXI4 memory model and the macro models |
| `model/` | Murphi models of the refcount bank (`make model`) |
| `constraints/` | SDC by mode: `func.sdc`, `shift.sdc` |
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

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command: the bench, mutants and coverage on the RTL (sign-off groups lock, design, bench, mutants, coverage), the flow through global placement with its checks, `signoff run --early` on the placed database, and the floorplan and scan checks with their bad inputs. CI runs it step by step through `.ci/run`, with fast global placement. |
| `make bench` | The testbench alone |
| `make mutants` | The bench and the mutants |
| `make model` | Both Murphi models |
| `make place` | Synthesis, floorplan and placement |
| `make signoff` | The flow to GDS, the full sign-off run and the project's own checks |
| `make check-targets` | The targets that sign-off does not measure, on a database |
| `make scan-shift`, `make x-check` | Scan shift and four-state reset simulations of a netlist |
| `make lint` | Verilator lint of the RTL |

Build results go to `build/`, which may be a link to a cache folder.
