# ==============================================================================
# correlation.mk    Stage timing against the extracted timing
# ==============================================================================

# Each stage is read in an openroad session of its own, the extracted one
# first, since its worst endpoints are the ones followed through the others.
# The stage place_propagated (placement with the clocks propagated) can be
# added, but before the tree the clk_core port drives 10,592 pins on one net,
# and run E read -32 ns there.
CORRELATION_RESULTS   ?= $(FLOW_RESULTS)
CORRELATION_ROUTED    ?= $(CORRELATION_RESULTS)/5_3_fillcell.odb
CORRELATION_SPEF      ?= $(CORRELATION_RESULTS)/5_4_eco_before.spef
CORRELATION_DIR       ?= $(FLOW_REPORTS)/correlation
CORRELATION_STAGES    ?= extracted place cts grt
CORRELATION_ENDPOINTS ?= 200
CORRELATION_GATES     ?= 100
CORRELATION_WINDOW    ?= 20
CORRELATION_RC        ?=

.PHONY: correlation correlation-layers

correlation_run = $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/correlation.tcl RUN_LOG_NAME_STEM=correlation_$(1) \
  CORRELATION_STAGE=$(1) CORRELATION_STAGES='$(CORRELATION_STAGES)' CORRELATION_RESULTS=$(CORRELATION_RESULTS) \
  CORRELATION_ROUTED=$(CORRELATION_ROUTED) CORRELATION_SPEF=$(CORRELATION_SPEF) CORRELATION_DIR=$(CORRELATION_DIR) \
  CORRELATION_SDC=$(CURDIR)/constraints/func.sdc CORRELATION_ENDPOINTS=$(CORRELATION_ENDPOINTS) \
  CORRELATION_GATES=$(CORRELATION_GATES) CORRELATION_WINDOW=$(CORRELATION_WINDOW) CORRELATION_RC=$(CORRELATION_RC)

correlation:
	$(foreach stage,$(CORRELATION_STAGES) summary,$(call correlation_run,$(stage)) && ) true

# Routed length per layer against the extracted R and C of every net
correlation-layers:
	$(call correlation_run,layers)
