# ==============================================================================
# scan.mk    Scan shift and reset X simulations of a netlist
# ==============================================================================

NETLIST     ?= $(FLOW_RESULTS)/6_final.v
SIM_WORK    := $(CURDIR)/build/netlist_sim
SIM_DIR      = $(SIM_WORK)/$(basename $(notdir $(NETLIST)))
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# The PDK's combinational models are read where they stand. Its sequential
# models fail to compile under Icarus and would race behind clock gates, so
# the flops and the clock gate take the models in tb/cells instead.
SIM_MODELS   = $(foreach group,AO OA INVBUF SIMPLE,$(wildcard $(CELL_MODELS)/asap7sc7p5t_$(group)_RVT_*.v)) \
               $(CELL_MODELS)/empty.v tb/macros/*.sv tb/cells/*.sv

.PHONY: scan-shift x-check db-netlist netlist-cases

# ------------------------------------------------------------------------------
# Netlist for simulation
# ------------------------------------------------------------------------------

# Every cell is renamed to its RVT cell, the only Vt that the PDK models, and
# every scan flop and clock gate to the one drive that tb/cells models.
$(SIM_WORK)/%/netlist.v: $(NETLIST)
	mkdir -p $(dir $@)
	sed -E -e 's/^( *[A-Za-z0-9]+)_ASAP7_75t_(L|SL) /\1_ASAP7_75t_R /' \
	  -e 's/^( *)(SDFH|ICG)x[0-9a-zA-Z]+_ASAP7_75t_R /\1\2x1_ASAP7_75t_R /' $< > $@

# Netlist of CHECK_ODB, after the edit in CHECK_EDIT if one is given
DB_NETLIST ?= $(SIM_WORK)/$(basename $(notdir $(CHECK_ODB))).v

db-netlist:
	mkdir -p $(dir $(DB_NETLIST))
	CHECK_ODB=$(abspath $(CHECK_ODB)) CHECK_EDIT=$(CHECK_EDIT) NETLIST_OUT=$(abspath $(DB_NETLIST)) \
	  taskset -c $(FLOW_CPUS) openroad -no_init -no_splash -exit scripts/write_netlist.tcl

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

scan-shift: $(SIM_DIR)/netlist.v
	taskset -c $(FLOW_CPUS) python3 scripts/scan_chains.py $(NETLIST) --out $(SIM_DIR)/scan_chains.svh
	taskset -c $(FLOW_CPUS) iverilog -g2012 -s scan_shift_tb -I $(SIM_DIR) -I tb -o $(SIM_DIR)/scan_shift.vvp \
	  tb/scan_shift_tb.sv $(SIM_DIR)/netlist.v $(SIM_MODELS)
	taskset -c $(FLOW_CPUS) vvp -n $(SIM_DIR)/scan_shift.vvp | tee $(SIM_DIR)/scan_shift.log
	grep -q '^SCAN SHIFT PASS' $(SIM_DIR)/scan_shift.log

# ------------------------------------------------------------------------------
# Control outputs after reset, four-state
# ------------------------------------------------------------------------------

x-check: $(SIM_DIR)/netlist.v
	taskset -c $(FLOW_CPUS) python3 scripts/control_outputs.py doc/interface.rst --out $(SIM_DIR)/reset_x_check.svh
	taskset -c $(FLOW_CPUS) iverilog -g2012 -s reset_x_tb -I $(SIM_DIR) -I tb -o $(SIM_DIR)/reset_x.vvp \
	  tb/reset_x_tb.sv $(SIM_DIR)/netlist.v $(SIM_MODELS)
	taskset -c $(FLOW_CPUS) vvp -n $(SIM_DIR)/reset_x.vvp | tee $(SIM_DIR)/reset_x.log
	grep -q '^RESET X CHECK PASS' $(SIM_DIR)/reset_x.log

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------

# Each case edits CHECK_ODB before its netlist is written, and its check must
# then fail with the message of its "Expect:" line.
NETLIST_CASES := $(wildcard tests/cases/scan_*.tcl tests/cases/reset_x_*.tcl)

netlist-cases:
	for case in $(NETLIST_CASES); do \
	  expect=$$(sed -n 's/^# Expect: //p' $$case); \
	  name=$$(basename $$case .tcl); \
	  case $$name in \
	    scan_*) target=scan-shift ;; \
	    *)      target=x-check ;; \
	  esac; \
	  $(MAKE) --no-print-directory db-netlist CHECK_EDIT=$(CURDIR)/$$case DB_NETLIST=$(SIM_WORK)/cases/$$name.v; \
	  if output=$$($(MAKE) --no-print-directory $$target NETLIST=$(SIM_WORK)/cases/$$name.v 2>&1); then \
	    echo "$$case: passed, but must fail"; exit 1; \
	  fi; \
	  echo "$$output" | grep -q -e "$$expect" || { echo "$$case: no '$$expect'"; exit 1; }; \
	  echo "$$case: fails as expected"; \
	done
