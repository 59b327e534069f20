# ==============================================================================
# flow.mk    Physical design targets of the clone engine
# ==============================================================================

FLOW_HOME     ?= /opt/orfs/flow
NUM_CORES     ?= 8
FLOW_CPUS     ?= 0-$(shell expr $(NUM_CORES) - 1)

FLOW_WORK     := $(CURDIR)/build/flow
FLOW_RESULTS  := $(FLOW_WORK)/results/asap7/clone_engine/base
FLOW_REPORTS  := $(FLOW_WORK)/reports/asap7/clone_engine/base
FLOW_STAMPS   := $(FLOW_WORK)/stamps
PLACED_ODB    := $(FLOW_RESULTS)/3_3_place_gp.odb

# DFFHQx4 has no scan twin. The platform sets DONT_USE_CELLS itself, so the
# whole list goes on the command line.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = taskset -c $(FLOW_CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
       NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
       $(if $(CI_FAST),GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0)

.PHONY: synth floorplan place cts route eco final final-880 cell-count flow-clean timing-report \
        route-memory swap-off ci-place ci-early ci-floorplan check-placed check-floorplan check-cases picture gds-picture scan-enable-timing \
        check-targets target-cases power-sources

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stage reruns when the content of its inputs changes, never for a date. Its
# stamp is named by the hash of its scripts, of its section of config.mk and
# of the stamp before it.
flow_hash      = $(firstword $(shell { cat $(1); $(2); } | sha256sum))
# A section runs from its ruled title to the next one.
config_value   = $(shell sed -n 's/^export $(1) *= *//p' flow/config.mk)
ECO_ROUNDS    := $(call config_value,ECO_ROUNDS)
REV880_ROUNDS := $(call config_value,REV880_ROUNDS)
config_section = awk 'ruled && /^\# [A-Z0-9]/ { on = /^\# ($(1))$$/ } { ruled = /^\# -+$$/ } on' flow/config.mk

RTL_FILES      := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

SYNTH_HASH     := $(call flow_hash,$(RTL_FILES) design.json flow/synth_read.tcl flow/synth.tcl,\
                    $(call config_section,Sources and constraints|Libraries and corners|Synthesis); \
                    echo '$(FLOW_DONT_USE) $(NUM_BANKS)')
SDC_HASH       := $(call flow_hash,flow/flow.sdc constraints/func.sdc,echo $(SYNTH_HASH))
FLOORPLAN_HASH := $(call flow_hash,flow/plan.tcl flow/setup.tcl flow/outline.tcl flow/scan.tcl \
                    flow/floorplan.tcl flow/pdn.tcl flow/reserve.tcl,$(call config_section,Floorplan); echo $(SDC_HASH))
GPLACE_HASH    := $(call flow_hash,flow/place.tcl flow/pins.tcl flow/connect.tcl,\
                    $(call config_section,Placement); echo $(FLOORPLAN_HASH))
PLACE_HASH     := $(GPLACE_HASH)
CTS_HASH       := $(call flow_hash,flow/clock.tcl flow/repair.tcl flow/balance.tcl constraints/func.sdc,\
                    $(call config_section,Clock tree and repair); echo $(PLACE_HASH))
ROUTE_HASH     := $(call flow_hash,flow/route_post.tcl,$(call config_section,Routing); echo $(CTS_HASH))
ECO_HASH       := $(call flow_hash,flow/cut_resistance.tcl flow/net_names.tcl flow/extract.tcl flow/eco.tcl flow/eco_route.tcl flow/eco_vt.tcl,\
                    $(call config_section,Timing ECO); echo $(ROUTE_HASH) $(SKIP_ECO))
# REV880_ROUNDS=vt on the command line builds release 1.0's 880 MHz revision.
REV880_HASH    := $(call flow_hash,flow/flow_880.sdc constraints/func_880.sdc flow/eco_recover.tcl flow/clock_cells.tcl,\
                    $(call config_section,880 MHz revision); echo $(ECO_HASH) $(REV880_ROUNDS))

# $(1) stage, $(2) hash, $(3) stage before, $(4) ORFS steps
define flow_stage
$(FLOW_STAMPS)/$(1).$(2): | $(3)
	rm -f $(FLOW_STAMPS)/$(1).*
	mkdir -p $(FLOW_STAMPS)
	$$(ORFS) $(4)
	touch $$@
endef

$(eval $(call flow_stage,synth,$(SYNTH_HASH),,\
  do-yosys-canonicalize do-yosys))
$(eval $(call flow_stage,floorplan,$(FLOORPLAN_HASH),$(FLOW_STAMPS)/sdc.$(SDC_HASH),\
  do-floorplan))

# The flow's SDC is read and written out whole after synthesis, so a change of
# constraints reruns only that step and what follows it.
$(FLOW_STAMPS)/sdc.$(SDC_HASH): | $(FLOW_STAMPS)/synth.$(SYNTH_HASH)
	rm -f $(FLOW_STAMPS)/sdc.*
	cp flow/flow.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	touch $@
$(eval $(call flow_stage,gplace,$(GPLACE_HASH),$(FLOW_STAMPS)/floorplan.$(FLOORPLAN_HASH),\
  do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp))
$(eval $(call flow_stage,place,$(PLACE_HASH),$(FLOW_STAMPS)/gplace.$(GPLACE_HASH),\
  do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc))
$(eval $(call flow_stage,cts,$(CTS_HASH),$(FLOW_STAMPS)/place.$(PLACE_HASH),\
  do-cts))
$(eval $(call flow_stage,route,$(ROUTE_HASH),$(FLOW_STAMPS)/cts.$(CTS_HASH),\
  do-5_1_grt do-5_2_route do-5_3_fillcell))
# SKIP_ECO = 1 takes the filled, routed database to the final stage as it is,
# for a run whose ECO would not end in the time at hand.
SKIP_ECO ?= 0
ifeq ($(SKIP_ECO),1)
$(FLOW_STAMPS)/eco.$(ECO_HASH): | $(FLOW_STAMPS)/route.$(ROUTE_HASH)
	rm -f $(FLOW_STAMPS)/eco.*
	cp $(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_RESULTS)/5_route.odb
	cp $(FLOW_RESULTS)/5_1_grt.sdc $(FLOW_RESULTS)/5_route.sdc
	touch $@
else
$(FLOW_STAMPS)/eco.$(ECO_HASH): | $(FLOW_STAMPS)/route.$(ROUTE_HASH)
	rm -f $(FLOW_STAMPS)/eco.*
	$(call eco_rounds,$(ECO_ROUNDS),5_3_fillcell,5_1_grt,$(FLOW_RESULTS),)
	touch $@
endif
$(eval $(call flow_stage,final,$(ECO_HASH),$(FLOW_STAMPS)/eco.$(ECO_HASH),\
  do-finish do-gds))

# ------------------------------------------------------------------------------
# Timing ECO rounds
# ------------------------------------------------------------------------------


# $(1) kinds of the rounds in order, $(2) database and $(3) SDC to start
# from, $(4) results folder, $(5) settings of the revision. A repair round
# resizes and buffers and routes the nets it changed, a slew round does the
# same for slew and capacitance alone, a vt round only swaps threshold
# flavors and keeps every wire, and a recover round swaps cells with setup
# slack back to slower flavors and keeps every wire too. Round N writes 5_4_ecoN_*, and the
# last round's database becomes 5_route.odb. Where the router stops on a pin
# without an access point (DRT-1231), the route session runs again with that
# pin's net routed anew as well, up to three times.
define eco_rounds
	input=$(2); sdc=$(3); round=0; \
	for kind in $(1); do \
	  round=$$((round + 1)); \
	  kind_settings=; \
	  case $$kind in \
	    vt)      steps="extract eco_vt" ;; \
	    recover) steps="extract eco_recover" ;; \
	    repair)  steps="extract eco eco_route" ;; \
	    slew)    steps="extract eco eco_route"; kind_settings="ECO_TIMING_REPAIR=0 ECO_CLOCK_REPAIR=0" ;; \
	    *)       echo "eco: unknown round kind $$kind"; exit 1 ;; \
	  esac; \
	  rm -f $(4)/5_4_eco$${round}_ripup_pins.txt; \
	  for step in $$steps; do \
	    for try in 1 2 3 4; do \
	      if $(ORFS) $(5) $$kind_settings RUN_SCRIPT=$(CURDIR)/flow/$$step.tcl RUN_LOG_NAME_STEM=5_4_eco$${round}_$$step \
	        ECO_ROUND=5_4_eco$$round ECO_INPUT=$$input.odb ECO_INPUT_SDC=$$sdc.sdc run; then break; fi; \
	      pins=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' \
	        $(subst /results/,/logs/,$(4))/5_4_eco$${round}_$$step.log); \
	      if [ $$step != eco_route ] || [ -z "$$pins" ] || [ $$try = 4 ]; then exit 1; fi; \
	      echo "$$pins" >> $(4)/5_4_eco$${round}_ripup_pins.txt; \
	    done; \
	  done; \
	  input=5_4_eco$${round}_route; sdc=$$input; \
	done; \
	cp $(4)/$$input.odb $(4)/5_route.odb; \
	cp $(4)/$$sdc.sdc $(4)/5_route.sdc
endef

# The 880 MHz revision starts from the base revision's routed database and is
# finished in a flow variant of its own.
REV880_RESULTS := $(FLOW_WORK)/results/asap7/clone_engine/880
REV880_ORFS    := FLOW_VARIANT=880 ECO_SDC=$(CURDIR)/flow/flow_880.sdc ECO_CLOCK_REPAIR=0 \
                  ECO_VT_SETUP_MARGIN=$(call config_value,REV880_SETUP_MARGIN) \
                  ECO_RECOVER_SETUP_MARGIN=$(call config_value,REV880_RECOVER_SETUP_MARGIN) \
                  ECO_RECOVER_HOLD_MARGIN=$(call config_value,REV880_RECOVER_HOLD_MARGIN) \
                  ECO_RECOVER_SLEW_PS=$(call config_value,REV880_RECOVER_SLEW_PS) \
                  ECO_RECOVER_THRESHOLDS='$(call config_value,REV880_RECOVER_THRESHOLDS)' \
                  ECO_RECOVER_KINDS='$(call config_value,REV880_RECOVER_KINDS)'

$(FLOW_STAMPS)/880.$(REV880_HASH): | $(FLOW_STAMPS)/final.$(ECO_HASH)
	rm -f $(FLOW_STAMPS)/880.*
	mkdir -p $(REV880_RESULTS)
	cp $(FLOW_RESULTS)/5_route.odb $(REV880_RESULTS)/5_3_fillcell.odb
	cp $(FLOW_RESULTS)/5_route.sdc $(REV880_RESULTS)/5_1_grt.sdc
	$(call eco_rounds,$(REV880_ROUNDS),5_3_fillcell,5_1_grt,$(REV880_RESULTS),$(REV880_ORFS))
	$(ORFS) $(REV880_ORFS) do-finish do-gds
	touch $@

final-880: $(FLOW_STAMPS)/880.$(REV880_HASH)

# The router's first pass holds a whole batch of workers at once. Its process
# peaked at 48.7 GB resident in run K, with the machine's 47 GiB full and up
# to 22 GiB of swap in use (24 GiB in run F), so the route stage first makes
# sure that memory and swap together hold ROUTE_MEMORY_GIB. Where they fall
# short, it adds the shortfall as a swap file in build/swap (as root), unless
# ROUTE_SWAP=no, and stops early where it can't. make swap-off removes the files.
ROUTE_MEMORY_GIB ?= 80
ROUTE_SWAP       ?= yes
ROUTE_SWAP_DIR   ?= $(CURDIR)/build/swap

route-memory:
	@flow/route_memory.sh $(ROUTE_MEMORY_GIB) $(ROUTE_SWAP_DIR) $(ROUTE_SWAP)

swap-off:
	@for file in $(ROUTE_SWAP_DIR)/route.*.swap; do \
	  [ -f "$$file" ] || continue; \
	  if awk 'NR > 1 { print $$1 }' /proc/swaps | grep -qx "$$(realpath $$file)"; then swapoff "$$file"; fi; \
	  rm -f "$$file"; echo "removed $$file"; \
	done

$(FLOW_STAMPS)/route.$(ROUTE_HASH): | route-memory

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

synth: $(FLOW_STAMPS)/sdc.$(SDC_HASH) cell-count
floorplan: $(FLOW_STAMPS)/floorplan.$(FLOORPLAN_HASH)
place: $(FLOW_STAMPS)/place.$(PLACE_HASH)
cts: $(FLOW_STAMPS)/cts.$(CTS_HASH)
route: $(FLOW_STAMPS)/route.$(ROUTE_HASH)
eco: $(FLOW_STAMPS)/eco.$(ECO_HASH)
final: $(FLOW_STAMPS)/final.$(ECO_HASH)

# Cells per unit, from the elaborated RTL of the last synthesis
cell-count: $(FLOW_STAMPS)/cell_count.$(SYNTH_HASH)

$(FLOW_STAMPS)/cell_count.$(SYNTH_HASH): | $(FLOW_STAMPS)/synth.$(SYNTH_HASH)
	rm -f $(FLOW_STAMPS)/cell_count.*
	taskset -c $(FLOW_CPUS) python3 scripts/cell_count.py \
	  --rtlil $(FLOW_RESULTS)/1_1_yosys_canonicalize.rtlil \
	  --netlist $(FLOW_RESULTS)/1_2_yosys.v \
	  --out $(FLOW_REPORTS)/cell_count.txt
	touch $@

flow-clean:
	rm -rf $(FLOW_WORK)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Both run in the flow's environment, on the design after global placement
# unless CHECK_ODB names another database.
CHECK_ODB ?= $(PLACED_ODB)

# Functional mode only: OpenSTA passes no clock edge through a clock gate whose
# SE is held at 1, so in shift mode every gated register looks unclocked to the
# flow's own timer. Shift mode is judged by the early sign-off run instead.
CHECK_SDC  ?= $(CURDIR)/constraints/func.sdc
CHECK_EDIT ?=

check-placed:
	for sdc in $(CHECK_SDC); do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_placed.tcl RUN_LOG_NAME_STEM=check_placed \
	    CHECK_ODB=$(abspath $(CHECK_ODB)) CHECK_SDC=$$sdc CHECK_EDIT=$(CHECK_EDIT); \
	done

timing-report:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/report_timing.tcl RUN_LOG_NAME_STEM=report_timing \
	  CHECK_ODB=$(abspath $(CHECK_ODB)) CHECK_SDC=$(CURDIR)/flow/flow.sdc

check-floorplan:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_ODB=$(abspath $(CHECK_ODB)) CHECK_EDIT=$(CHECK_EDIT)

# Targets that sign-off does not measure, on the final database unless
# CHECK_ODB names another. The summary is named after the database.
FINAL_ODB := $(FLOW_RESULTS)/6_final.odb

check-targets: CHECK_ODB = $(FINAL_ODB)
check-targets:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_targets.tcl RUN_LOG_NAME_STEM=check_targets \
	  CHECK_ODB=$(abspath $(CHECK_ODB)) CHECK_SDC=$(CURDIR)/constraints/func.sdc CHECK_EDIT=$(CHECK_EDIT) \
	  CHECK_SUMMARY=$(FLOW_REPORTS)/targets_$(basename $(notdir $(CHECK_ODB)))$(if $(CHECK_EDIT),_$(basename $(notdir $(CHECK_EDIT)))).txt

# Sign-off's power sources under the assumed bumps, from the final database.
# The generated file is committed, so that every sign-off run can read it.
power-sources: final
	CHECK_ODB=$(FINAL_ODB) POWER_SOURCES=$(CURDIR)/signoff/power_sources.toml \
	  taskset -c $(FLOW_CPUS) openroad -no_init -no_splash -exit scripts/power_sources.tcl

# Layout picture of CHECK_ODB, 800 pixels wide
PICTURES := $(FLOW_WORK)/pictures

picture:
	mkdir -p $(PICTURES)
	CHECK_ODB=$(abspath $(CHECK_ODB)) PICTURE_RECTS=$(PICTURES)/layout.rects \
	  taskset -c $(FLOW_CPUS) openroad -no_init -no_splash -exit scripts/layout_picture.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(PICTURES)/layout.rects \
	  $(PICTURES)/$(basename $(notdir $(CHECK_ODB))).png 800

# Routing layers of the final GDS, 1200 pixels wide
gds-picture:
	mkdir -p $(PICTURES)
	$(PYTHON_EXE) scripts/gds_picture.py $(FLOW_RESULTS)/6_final.gds $(PICTURES)/6_final_routing.png 1200

# Each bad input in tests/cases must make its check fail with the message that
# its "Expect:" line gives. The target cases need a clock tree, so they edit
# the database after the tree unless TARGET_CASE_ODB names another, and run
# as target-cases outside CI.
CHECK_CASES  ?= $(wildcard tests/cases/floorplan_*.tcl tests/cases/placed_*.tcl tests/cases/placed_*.sdc)
TARGET_CASES := $(wildcard tests/cases/targets_*.tcl)
TARGET_CASE_ODB ?= $(FLOW_RESULTS)/4_cts.odb

target-cases:
	$(MAKE) --no-print-directory check-cases CHECK_CASES="$(TARGET_CASES)"

check-cases:
	for case in $(CHECK_CASES); do \
	  expect=$$(sed -n 's/^# Expect: //p' $$case); \
	  case $$case in \
	    */floorplan_*) target="check-floorplan CHECK_EDIT=$(CURDIR)/$$case" ;; \
	    */targets_*)   target="check-targets CHECK_ODB=$(abspath $(TARGET_CASE_ODB)) CHECK_EDIT=$(CURDIR)/$$case" ;; \
	    *.sdc)         target="check-placed CHECK_SDC=$(CURDIR)/$$case" ;; \
	    *)             target="check-placed CHECK_EDIT=$(CURDIR)/$$case" ;; \
	  esac; \
	  if output=$$($(MAKE) --no-print-directory $$target 2>&1); then \
	    echo "$$case: passed, but must fail"; exit 1; \
	  fi; \
	  echo "$$output" | grep -q -e "$$expect" || { echo "$$case: no '$$expect'"; exit 1; }; \
	  echo "$$case: fails as expected"; \
	done

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

ci-place: $(FLOW_STAMPS)/gplace.$(GPLACE_HASH)
	$(MAKE) --no-print-directory check-placed

ci-early:
	test -f $(PLACED_ODB)
	$(SIGNOFF) run $(CONFIG) -j $(CORES) --early $(PLACED_ODB) --out build/signoff/early

ci-floorplan:
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory check-cases

# scan_en in shift mode, on the final database with the target check's
# extraction (make check-targets first)
scan-enable-timing:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/scan_enable_timing.tcl RUN_LOG_NAME_STEM=scan_enable_timing \
	  CHECK_ODB=$(abspath $(FINAL_ODB)) CHECK_SDC=$(CURDIR)/constraints/shift.sdc \
	  CHECK_SPEF=$(FLOW_REPORTS)/targets_6_final.spef
