# Mangart-CLN clone engine

`clone_engine` is the clone engine of an all-flash array controller. It turns a
clone of a logical block range into reference-count increments: it walks the
source map through a descriptor cache, adds one to the 16-bit counter of every
shared 16 KiB physical block in six address-interleaved refcount banks, writes
destination records to a ring in memory, and sends what cannot be shared to the
copy DMA as copy descriptors. It is one flat ASAP7 block with 17 SRAM macros at
this bank count, one AXI4 master, a request port, a completion port, a copy
port and a register port on its own clock.

![Placement](runs/placement_6banks.png)

## Targets and results

Each row names the run and commit that gave its figure. The RTL of commit
4106389 differs from that of commit 2c803e6 only in the refcount bank's fourth
timing pass, which is simulated but not yet placed.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, slow corner | 850 MHz (1.176 ns); placed WNS no worse than -60 ps for the trial netlist | WNS -8.6 ps, TNS -16.5 ps after detailed placement, ideal clocks, scan flops, 35 ps uncertainty, 5% derates | placement at six banks, commit 2c803e6 |
| Hold, fast corner | 8 ps uncertainty | -10.2 ps before any clock tree | same run |
| Size | about 50,000 instances, `NUM_BANKS` 6 to 8 set nearest it | 191,992 cells after synthesis at 6 banks (3.8 times the plan) | same run |
| SRAM macros | 21 at 8 banks | 17 at 6 banks | same run |
| Outline | 52% utilization, about 1.5:1 | core 344.4 x 229.0 um (1.50:1), 52.2% after global placement | same run |
| SLVT share | at most 25% (15% in the base revision) | 8.9% of cells after synthesis | same run |
| Reserved M7 tracks | every third track over the block | 1,817 of 5,449 tracks blocked, no power shape on them | same run, floorplan check |
| Aligned 1 MiB extent | at most 4.0 cycles (`bench_extent_cycles`) | 2.62 | testbench workload run, commit 4106389 |
| Back-to-back updates of one line | at most 1.0 cycle (`bench_line_update_cycles`) | 1.00 | same run |
| All-miss extent | about 17 cycles (aim, not a limit) | 49.56 | same run |
| Testbench | every run passes, under 40 s together | 11 of 11 pass, 30.0 s of simulation | sign-off groups lock, design, bench, commit 4106389 |
| Coverage | 90% of lines and branches | 98.9% of lines, 98.3% of branches | sign-off coverage, commit 2c803e6 |
| Mutants | 85% of 30, 70% of 20 in control logic | 83% and 55% (open) | sign-off mutants in the CI run of commit 2104170 |
| Port budgets, derates, exceptions | the locked limits, both modes | early sign-off passes sdc, constrained, exceptions and taps | `signoff run --early` on the CI placement of commit 2c803e6 |
| Static IR drop | at most 3% per rail | not run | |
| Routing, DRC, LVS, sign-off timing | clean, every mode and corner | not run | |

## Status

The design is **not signed off**. What is closed and what is open:

Closed, in this repository:

- The specification (`doc/`): the plan with its derived floorplan, clocking,
  sizes and margins, the interface of every port and register with the
  outcome where requests meet, the integration notes, and the review table
  with the plan's review and the four cases of its second review.
- The two Murphi models of the refcount bank (`make model`), with both
  deadlock cases of the review; they pass in about a minute.
- The RTL of every unit at full size, and the testbench written from the
  specification with its reference model; all eleven runs pass.
- Constraints for the functional and scan shift modes, and the flow through
  detailed placement on the planned floorplan, with scan flops and 16 stitched
  chains; placed WNS is -8.6 ps at 850 MHz.

Open, each with its figure in `signoff/pending` or in the table above:

- Size: 191,992 cells against the planned 50,000. The banks (about 19,000
  cells each) and the commit unit (about 32,000) hold most of it; see
  `runs/first_synthesis.rst` and `runs/placement_6banks.rst`. Sign-off's size
  check (150,000 logic cells at most) has not been run and would likely fail.
- Mutants: 25 of 30 and 11 of 20 caught; the survivors need better tests.
- The all-miss walk runs at about 50 cycles per extent against the plan's aim
  of 17, because each bank keeps two write-back buffers until the write
  response.
- With 6 banks a bank uses only the sets whose low bit matches its own (the
  review table's own finding), halving its cache.
- Clock tree, routing, GDS, power and IR drop, and the full `signoff run` in
  both modes have not been run.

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
| `make ci` | The test command: the bench on the RTL (sign-off groups lock, design, bench), the flow through global placement with its checks, `signoff run --early` on the placed database, and the floorplan and scan checks with their bad inputs. CI runs it step by step through `.ci/run`, with fast global placement. |
| `make bench` | The testbench alone |
| `make mutants` | The bench and the mutants |
| `make model` | Both Murphi models |
| `make place` | Synthesis, floorplan and placement |
| `make lint` | Verilator lint of the RTL |

Build results go to `build/`, which may be a link to a cache folder.
