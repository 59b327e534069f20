# Mangart-CLN clone engine

`clone_engine` is the clone engine of an all-flash array controller. It turns a
clone of a logical block range into reference-count increments: it walks the
source map through a descriptor cache, adds one to the 16-bit counter of every
shared 16 KiB physical block in six address-interleaved refcount banks, writes
destination records to a ring in memory, and sends what cannot be shared to the
copy DMA as copy descriptors. It is one flat ASAP7 block with 17 SRAM macros at
this bank count, one AXI4 master, a request port, a completion port, a copy
port and a register port on its own clock.

![Layout after the clock tree](runs/clock_tree_6banks.png)

Run B after the clock tree: macros red, flops orange, other logic blue,
buffers green.

## Targets and results

Each row names the run and commit that gave its figure. The RTL is frozen at
commit 460d63f, whose logic equals that of commit 4504e32, on which the
current flow run (run B) is built.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Size | about 50,000 instances; sign-off allows 150,000 logic cells in synthesis | 133,097 logic cells (145,116 cells); size check passes | sign-off size check on the synthesis of commit 4504e32 |
| SRAM macros | 21 at 8 banks | 17 at 6 banks | same |
| Outline at RTL freeze | 52% utilization, about 1.5:1 | core 330.318 x 220.320 um (1.50:1, 52.0%), die 334.638 x 224.640 um | floorplan of commit 4504e32, `runs/size_pass.rst` |
| Clock, slow corner, placed | 850 MHz (1.176 ns); placed WNS no worse than -60 ps | WNS +29.6 ps, TNS 0 after detailed placement, ideal clocks, scan flops, 35 ps uncertainty, 5% derates | run B, `make timing-report` on `3_place.odb` |
| Clock, slow corner, after the tree | 850 MHz | setup WNS +0.73 ps after the clock tree and setup repair, placement parasitics | run B, clock tree stage, `runs/clock_tree_trial.rst` |
| Hold, fast corner | 8 ps uncertainty, met | WNS -58.2 ps, TNS -43.9 ns after hold repair (open) | same |
| Skew at port registers | 30 ps | 77.1 ps (slow), 47.3 ps (fast) on clk_core, 2.1 ps on clk_reg (open) | `make check-targets` on run B after the clock tree |
| SRAM clock ahead of its driving flops | about 30 ps early | -36.0 ps at the worst SRAM; 2 of 17 ahead (open) | same |
| SLVT share | at most 25% (15% in the base revision) | 7.4% of cells after the clock tree | same |
| Channel density | at most 65% | 42.6% to 51.2% after the clock tree | same |
| Reserved M7 tracks | every third track over the block | 1,743 of 5,229 tracks blocked, no shape on them before routing | floorplan check of run B |
| Aligned 1 MiB extent | at most 4.0 cycles (`bench_extent_cycles`) | 2.62 | testbench workload run, commit 565b22d |
| Back-to-back updates of one line | at most 1.0 cycle (`bench_line_update_cycles`) | 1.00 | same |
| All-miss extent | about 17 cycles (aim, not a limit) | 38.5 | same |
| Testbench | every run passes, under 40 s together | 11 of 11 pass, 35.1 s of simulation | sign-off function groups, commit 565b22d |
| Coverage | 90% of lines and branches | 99.0% of lines, 98.3% of branches | same |
| Mutants | 85% of 30, 70% of 20 in control logic | 86.7% (26 of 30) and 80% (16 of 20) | same |
| Port budgets, derates, exceptions | the locked limits, both modes | early sign-off passes on the placed database | `signoff run --early`, run B |
| Static IR drop | at most 3% per rail | not run | |
| Global routing | no overflow | no overflow, 26% of M2 to M7 used, 1,697,873 um | run B, `runs/route_trial.rst` |
| Detailed routing, DRC, LVS, sign-off timing | clean, every mode and corner | not reached: detailed routing stopped at 40.8 GB of memory | same |

## Status

The design is **not signed off**. What is closed and what is open:

Closed, in this repository:

- The specification (`doc/`): the plan with its derived floorplan, clocking,
  sizes and margins, the interface of every port and register with the
  outcome where requests meet, the integration notes, and the review table.
- The two Murphi models of the refcount bank (`make model`), with both
  deadlock cases of the review; they pass in about a minute.
- The RTL of every unit at full size, frozen at commit 460d63f after a size
  pass that brought sign-off's size check to a pass, and the testbench written
  from the specification with its reference model; all eleven runs pass, and
  they catch 26 of 30 mutants and 16 of 20 in control logic.
- Constraints for the functional and scan shift modes, and the flow through
  the clock tree on the planned floorplan, with scan flops and 16 stitched
  chains; CI runs the bench, mutants and coverage, the flow through global
  placement with its checks, and the early sign-off.
- The project's own checks: scan shift through every chain and the four-state
  reset check of a netlist (`make scan-shift`, `make x-check`), and the
  targets that sign-off does not measure (`make check-targets`), each with bad
  inputs in `tests/cases`.

Open, each with its figure in `signoff/pending` or in the table above:

- Hold at the fast corner: the clock tree leaves 683 gated subtrees whose
  arrivals spread by about 40 ps, and repair stops at -58 ps. The skew at the
  port registers and the SRAM clock advance miss their targets for the same
  reason. The next changes are in `runs/clock_tree_trial.rst`.
- Detailed routing, GDS, the power grid's drop and the full `signoff run` in
  both modes have not completed. Run B routed globally with no overflow, but
  its detailed routing grew by about 17 GB for each tenth of the first pass
  and was stopped at 40.8 GB (`runs/route_trial.rst`). `make signoff` is
  written but has not been run to its end, and the hold ECO on the routed
  database is not written.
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
