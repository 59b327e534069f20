# ==============================================================================
# Makefile    Build, test and sign-off targets of the clone engine
# ==============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
CONFIG       := signoff/clone_engine.toml
SIGNOFF      := signoff
CORES        ?= 8

.PHONY: help lint bench bench-figures mutants coverage function ci ci-function

help:
	@echo "make bench       testbench on the RTL (sign-off groups lock, design, bench)"
	@echo "make bench-figures  measurement runs miss_dirty and single_extent_stream, after make bench"
	@echo "make mutants     bench, then mutants"
	@echo "make coverage    bench, then line and branch coverage"
	@echo "make function    bench, mutants and coverage, as CI runs them"
	@echo "make model       Murphi models of the refcount bank (outside CI)"
	@echo "make synth       synthesis and the cell count per unit"
	@echo "make place       flow through detailed placement"
	@echo "make scan-shift  scan shift through every chain of NETLIST"
	@echo "make x-check     control outputs after reset, four-state, on NETLIST"
	@echo "make ci          everything that CI runs"
	@echo "make signoff     every level to GDS, then the full sign-off run"
	@echo "make views       hand-off views of the final database (VIEWS_REVISION=base or 880)"
	@echo "make check-frozen  macros and grid of the 880 MHz revision against the base"
	@echo "make run-pictures  placement, router markers, congestion and clock arrival pictures"
	@echo "make mutant-proofs equivalence proofs of surviving mutants"
	@echo "make correlation stage-by-stage slack of the worst endpoints against extraction"

# ------------------------------------------------------------------------------
# Function
# ------------------------------------------------------------------------------

# rst_core_n feeds both the core's two-flop synchronizer and the AXI gates'
# reset_sync, which asserts at once, so it is a data and a reset input by design.
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-SYNCASYNCNET \
	  --top-module clone_engine -Irtl $(shell python3 -c 'import json;print(" ".join(json.load(open("design.json"))["files"]))') \
	  tb/macros/*.sv tb/cells/ICGx1_ASAP7_75t_R.sv

bench:
	$(SIGNOFF) run $(CONFIG) -j $(CORES) --only lock,design,bench --out build/signoff/bench

# Measurement runs outside sign-off, on the binary that bench builds. A run
# fails the target when it does not end in BENCH PASS or prints no figure.
BENCH_BINARY := build/signoff/bench/bench/obj/bench
FIGURE_RUNS  := miss_dirty single_extent_stream
FIGURE_LOGS  := build/bench_figures

bench-figures:
	@test -x $(BENCH_BINARY) || { echo "$(BENCH_BINARY) not found: run make bench first"; exit 1; }
	@mkdir -p $(FIGURE_LOGS)
	@status=0; \
	for run in $(FIGURE_RUNS); do \
	  log=$(FIGURE_LOGS)/$$run.log; \
	  if ! $(BENCH_BINARY) +verilator+seed+1 +test=$$run +period_ns=1.176 > $$log 2>&1; then \
	    echo "$$run: the bench stopped with an error, see $$log"; status=1; \
	  elif grep -q 'BENCH FAIL' $$log || ! grep -qx 'BENCH PASS' $$log; then \
	    echo "$$run: failed, see $$log"; status=1; \
	  elif ! grep -q '^FIGURE ' $$log; then \
	    echo "$$run: no figure printed, see $$log"; status=1; \
	  else \
	    grep '^FIGURE ' $$log | sed "s/^/$$run: /"; \
	  fi; \
	done; \
	exit $$status

mutants:
	$(SIGNOFF) run $(CONFIG) -j $(CORES) --only lock,design,bench,mutants --out build/signoff/mutants

coverage:
	$(SIGNOFF) run $(CONFIG) -j $(CORES) --only lock,design,bench,coverage --out build/signoff/coverage

# Bench, mutants and coverage in one run, as CI takes them
function:
	$(SIGNOFF) run $(CONFIG) -j $(CORES) --only lock,design,bench,mutants,coverage --out build/signoff/function

# What CI runs, one target a step
ci: ci-function ci-place ci-early ci-floorplan

ci-function: function

include model/model.mk
include flow/flow.mk
include flow/frozen.mk
include flow/views.mk
include flow/pictures.mk
include flow/correlation.mk
include flow/power.mk
include scripts/scan.mk
include tb/proofs.mk

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# From a clean checkout: the flow to GDS in both revisions and the power
# sources; then, side by side, the full sign-off run of each revision (on half
# the cores each, SIGNOFF_JOBS) and the project's own target and netlist checks
# with their bad inputs (log in build/project_checks.log). Every check runs
# whatever the ones before it gave, and the target fails if any of them failed.
# SIGNOFF_FLAGS=--release runs both with the release bars; SIGNOFF_FLAGS=--record
# writes their figures to runs/signoff.csv, best given to one run at a time.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS  ?= $(shell expr $(CORES) / 2)
PROJECT_CHECKS := check-frozen frozen-cases check-targets target-cases scan-shift x-check netlist-cases

# A recipe line that names $(MAKE) runs even under make -n. The sign-off line
# calls it by another name, so that make -n signoff prints the runs instead of
# starting them.
CHECKS_MAKE     = $(MAKE)
.PHONY: signoff project-checks
signoff: final final-880 power-sources
	status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/full \
	  > build/signoff_full.log 2>&1 & base=$$!; \
	$(SIGNOFF) run signoff/clone_engine_880.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/full_880 \
	  > build/signoff_full_880.log 2>&1 & rev880=$$!; \
	$(CHECKS_MAKE) --no-print-directory project-checks > build/project_checks.log 2>&1 & checks=$$!; \
	wait $$base || status=1; wait $$rev880 || status=1; wait $$checks || status=1; \
	tail -n 40 build/signoff_full.log build/signoff_full_880.log; \
	grep -E '^(project check|tests/cases)' build/project_checks.log || true; \
	exit $$status

# The project's own checks in turn; each runs whatever the ones before it gave
project-checks: final final-880
	status=0; \
	for check in $(PROJECT_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then echo "project check $$check: passed"; \
	  else echo "project check $$check: FAILED"; status=1; fi; \
	done; \
	exit $$status
