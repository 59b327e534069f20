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
commit 460d63f, whose logic equals that of commit 4504e32, on which runs B
and C are built. Run C is run B's placement taken through the tree stage of
commit 2dea7aa (SRAM clock buffers at their pins, a second hold pass) and
global routing; it is what the committed flow gives from that placement.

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
| Detailed routing, DRC, LVS, sign-off timing | clean, every mode and corner | not reached: the router ran out of the machine's 47.2 GiB in the last batch of its first pass (46.7 GiB resident when stopped, over 90% routed) | run B, `runs/route_trial.rst` |
| Hold after a second repair pass | met | +5.0 ps with 21,452 hold buffers after the tree (placement parasitics) | run C, `runs/clock_tree_trial.rst` |
| Timing after global routing | setup and hold met | setup WNS -60.5 ps, TNS -5.43 ns; hold WNS -24.2 ps, TNS -2.27 ns (global routing parasitics, no overflow) | run C, same |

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
  global routing on the planned floorplan, with scan flops and 16 stitched
  chains, followed by the detailed routing, hold ECO and GDS steps that have
  not yet completed at this size; CI runs the bench, mutants and coverage, the flow through global
  placement with its checks, and the early sign-off.
- The project's own checks: scan shift through every chain and the four-state
  reset check of a netlist (`make scan-shift`, `make x-check`), and the
  targets that sign-off does not measure (`make check-targets`), each with bad
  inputs in `tests/cases`.

Open, each with its figure in `signoff/pending` or in the table above:

- Hold at the fast corner: the tree is balanced at the slow corner, and
  gated subtrees that meet there lie up to 72 ps apart at the fast corner. In
  run B the tree stage's repair stops at -58 ps. A second hold pass closes
  hold after the tree (run C) and on run B's globally routed database, but
  with 5,000 to 7,400 more buffers, and run C still misses hold by 24.2 ps
  and setup by 60.5 ps with global routing parasitics. The skew at the port registers (84 ps in
  run C) and the SRAM clock advance (-18.6 ps in run C) miss their targets for
  the same reason (`runs/clock_tree_trial.rst`).
- Detailed routing, GDS, the power grid's drop and the full `signoff run` in
  both modes have not completed. Run B routes globally with no overflow. Its
  detailed routing reached over 90% of the first pass in 2 h 42 min and was
  then stopped by the kernel at 46.7 GiB of the machine's 47.2 GiB. The
  resident size shows that the router holds a whole batch of workers at once,
  and the last batches are the largest. A top layer of M6 and another
  allocator setting lowered the peak by 4% at most, so the next routed run
  needs a smaller netlist, with far fewer hold buffers, or two partitions
  (`runs/route_trial.rst`). `make signoff` is written but has not been run to its end.
- The hold ECO stage on the routed database (`flow/eco.tcl`, `make eco`) is
  written and its repair part was run on run B's globally routed database,
  but it has not yet run on a routed one.
- The margins for the 880 MHz revision are kept for the SLVT share (7.1%)
  and the channel density (at most 52.9%) in run C after the tree, but the
  setup margin of about 40 ps is not designed in (+0.36 ps after the tree,
  -60.5 ps at global routing).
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
