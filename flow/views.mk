# ==============================================================================
# views.mk    Hand-off views of a final database
# ==============================================================================

VIEWS_REVISION  ?= base
ifeq ($(VIEWS_REVISION),880)
VIEWS_ODB       ?= $(REV880_RESULTS)/6_final.odb
VIEWS_GDS       ?= $(REV880_RESULTS)/6_final.gds
VIEWS_SDC_FUNC  ?= constraints/func_880.sdc
VIEWS_SDC_SHIFT ?= constraints/shift_880.sdc
else
VIEWS_ODB       ?= $(FINAL_ODB)
VIEWS_GDS       ?= $(FLOW_RESULTS)/6_final.gds
VIEWS_SDC_FUNC  ?= constraints/func.sdc
VIEWS_SDC_SHIFT ?= constraints/shift.sdc
endif
VIEWS_OUT       ?= build/views/$(VIEWS_REVISION)

VIEWS_DIR       := $(abspath $(VIEWS_OUT))
VIEWS_WORK      := $(VIEWS_DIR)/work
VIEWS_STAMPS    := $(VIEWS_WORK)/stamps
VIEWS_CORNERS   := slow typ fast
VIEWS_MODES     := func shift
VIEWS_SDC_func   = $(VIEWS_SDC_FUNC)
VIEWS_SDC_shift  = $(VIEWS_SDC_SHIFT)

# Each session runs in the flow's environment, with ORFS's own folders (logs
# among them) under the views' work folder instead of build/flow.
VIEWS_ORFS = $(ORFS) WORK_HOME=$(VIEWS_WORK) VIEWS_ODB=$(abspath $(VIEWS_ODB)) VIEWS_OUT=$(VIEWS_DIR) run

.PHONY: views views-stamps

# The database and the GDS take a few seconds to hash, so the hashes are
# taken in a make of their own, only when views are asked for.
views:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views-stamps VIEWS_HASHED=1

ifeq ($(VIEWS_HASHED),1)

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

VIEWS_GDS_HASH      := $(call flow_hash,$(VIEWS_GDS),echo $(VIEWS_REVISION))
VIEWS_PHYSICAL_HASH := $(call flow_hash,$(VIEWS_ODB) flow/views.tcl flow/views_physical.tcl \
                         flow/plan.tcl flow/cut_resistance.tcl,echo $(VIEWS_REVISION))
VIEWS_MODEL_HASH    := $(call flow_hash,flow/views_model.tcl $(VIEWS_SDC_FUNC),\
                         $(call config_section,Libraries and corners); echo $(VIEWS_PHYSICAL_HASH))
VIEWS_SDC_HASH      := $(call flow_hash,flow/views_sdc.tcl $(VIEWS_SDC_FUNC) $(VIEWS_SDC_SHIFT),\
                         $(call config_section,Libraries and corners); echo $(VIEWS_PHYSICAL_HASH))

views-stamps: $(VIEWS_STAMPS)/gds.$(VIEWS_GDS_HASH) \
              $(VIEWS_STAMPS)/physical.$(VIEWS_PHYSICAL_HASH) \
              $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_STAMPS)/model_$(corner).$(VIEWS_MODEL_HASH)) \
              $(foreach mode,$(VIEWS_MODES),$(VIEWS_STAMPS)/sdc_$(mode).$(VIEWS_SDC_HASH))
	ls -l $(VIEWS_DIR)/clone_engine*

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# GDS, copied as the flow wrote it
$(VIEWS_STAMPS)/gds.$(VIEWS_GDS_HASH):
	rm -f $(VIEWS_STAMPS)/gds.*
	mkdir -p $(VIEWS_STAMPS)
	cp $(VIEWS_GDS) $(VIEWS_DIR)/clone_engine.gds
	touch $@

# Netlist, LEF abstract and the SPEF, which the other sessions read
$(VIEWS_STAMPS)/physical.$(VIEWS_PHYSICAL_HASH):
	rm -f $(VIEWS_STAMPS)/physical.*
	mkdir -p $(VIEWS_STAMPS)
	$(VIEWS_ORFS) RUN_SCRIPT=$(CURDIR)/flow/views_physical.tcl RUN_LOG_NAME_STEM=views_physical
	touch $@

# Liberty model of one corner, functional mode
$(VIEWS_STAMPS)/model_%.$(VIEWS_MODEL_HASH): | $(VIEWS_STAMPS)/physical.$(VIEWS_PHYSICAL_HASH)
	rm -f $(VIEWS_STAMPS)/model_$*.*
	$(VIEWS_ORFS) RUN_SCRIPT=$(CURDIR)/flow/views_model.tcl RUN_LOG_NAME_STEM=views_model_$* \
	  VIEWS_CORNER=$* VIEWS_SDC='$(VIEWS_SDC_FUNC)'
	touch $@

# SDC of one mode
$(VIEWS_STAMPS)/sdc_%.$(VIEWS_SDC_HASH): | $(VIEWS_STAMPS)/physical.$(VIEWS_PHYSICAL_HASH)
	rm -f $(VIEWS_STAMPS)/sdc_$*.*
	$(VIEWS_ORFS) RUN_SCRIPT=$(CURDIR)/flow/views_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$* \
	  VIEWS_MODE=$* VIEWS_SDC='$(VIEWS_SDC_$*)'
	touch $@

endif
