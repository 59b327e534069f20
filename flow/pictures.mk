# ==============================================================================
# pictures.mk    Placement, DRC, congestion and clock pictures of a run
# ==============================================================================

# Run names go in the titles and the file names (run_e1_placement.png). The
# congestion comes from the global route, which a run may share with the one
# before it, so it carries its own run name.
PICTURE_RUN     ?= e1
PICTURE_ODB     ?= $(FINAL_ODB)
PICTURE_DRC     ?= $(FLOW_REPORTS)/5_4_eco_drc.rpt
PICTURE_SPEF    ?= $(FLOW_RESULTS)/6_final.spef
PICTURE_SDC     ?= $(CURDIR)/constraints/func.sdc
PICTURE_GRT_RUN ?= $(PICTURE_RUN)
PICTURE_GRT_ODB ?= $(FLOW_RESULTS)/5_1_grt.odb
PICTURE_OUT     ?= $(PICTURES)/runs
PICTURE_WORK    ?= $(PICTURES)/data
PICTURE_WIDTH   ?= 1400

PICTURE_DRAW    := $(PYTHON_EXE) scripts/run_pictures.py --width $(PICTURE_WIDTH)

# Data and logs go to PICTURE_WORK, the PNG files to PICTURE_OUT.
# $(1) part, $(2) database, $(3) run name
picture_data = $(ORFS) WORK_HOME=$(abspath $(PICTURE_WORK)) run RUN_SCRIPT=$(CURDIR)/scripts/run_pictures.tcl \
                 RUN_LOG_NAME_STEM=$(3)_$(1) PICTURE_PART=$(1) PICTURE_ODB=$(abspath $(2)) \
                 PICTURE_DATA=$(abspath $(PICTURE_WORK))/$(3)_$(1).txt PICTURE_SPEF=$(abspath $(PICTURE_SPEF)) \
                 PICTURE_SDC=$(PICTURE_SDC)

.PHONY: run-pictures run-pictures-placement run-pictures-congestion run-pictures-clock

# One database at a time, at about 4 GB each
.NOTPARALLEL: run-pictures
run-pictures: run-pictures-placement run-pictures-congestion run-pictures-clock

run-pictures-placement:
	mkdir -p $(PICTURE_WORK) $(PICTURE_OUT)
	$(call picture_data,placement,$(PICTURE_ODB),run_$(PICTURE_RUN))
	$(PICTURE_DRAW) placement --run $(PICTURE_RUN) --data $(PICTURE_WORK)/run_$(PICTURE_RUN)_placement.txt \
	  --out $(PICTURE_OUT)/run_$(PICTURE_RUN)_placement.png
	$(PICTURE_DRAW) markers --run $(PICTURE_RUN) --data $(PICTURE_WORK)/run_$(PICTURE_RUN)_placement.txt \
	  --drc $(PICTURE_DRC) --out $(PICTURE_OUT)/run_$(PICTURE_RUN)_markers.png

run-pictures-congestion:
	mkdir -p $(PICTURE_WORK) $(PICTURE_OUT)
	$(call picture_data,congestion,$(PICTURE_GRT_ODB),run_$(PICTURE_GRT_RUN))
	$(PICTURE_DRAW) congestion --run $(PICTURE_GRT_RUN) --data $(PICTURE_WORK)/run_$(PICTURE_GRT_RUN)_congestion.txt \
	  --out $(PICTURE_OUT)/run_$(PICTURE_GRT_RUN)_congestion.png

run-pictures-clock:
	mkdir -p $(PICTURE_WORK) $(PICTURE_OUT)
	$(call picture_data,clock,$(PICTURE_ODB),run_$(PICTURE_RUN))
	$(PICTURE_DRAW) clock --run $(PICTURE_RUN) --data $(PICTURE_WORK)/run_$(PICTURE_RUN)_clock.txt \
	  --out $(PICTURE_OUT)/run_$(PICTURE_RUN)_clock_arrival.png
