# ==============================================================================
# power.mk    Power by group, flavor and corner of a final database
# ==============================================================================

# The workload's pin activity, the typical-corner parasitics, the port loads
# and the macro views with their stated power are those of sign-off's power
# check, so a sign-off run of the revision must come first.
POWER_REVISION ?= 880
ifeq ($(POWER_REVISION),880)
POWER_ODB      ?= $(REV880_RESULTS)/6_final.odb
POWER_SIGNOFF  ?= build/signoff/full_880
POWER_SDC      ?= constraints/func_880.sdc
POWER_LIMITS   ?= signoff/clone_engine_880.limits.toml
else
POWER_ODB      ?= $(FINAL_ODB)
POWER_SIGNOFF  ?= build/signoff/full
POWER_SDC      ?= constraints/func.sdc
POWER_LIMITS   ?= signoff/clone_engine.limits.toml
endif
POWER_OUT      ?= build/power/$(POWER_REVISION)

power_session = cd $(POWER_OUT) && FLOW_HOME=$(FLOW_HOME) POWER_CORNER=$(1) POWER_ODB=$(abspath $(POWER_ODB)) \
  POWER_SPEF=$(abspath $(POWER_SIGNOFF))/parasitics/$(1).spef POWER_OUT=$(1).tsv \
  POWER_SDC=$(CURDIR)/$(POWER_SDC) $(2) \
  taskset -c $(FLOW_CPUS) openroad -no_splash -no_init -threads 1 -exit $(CURDIR)/scripts/power_groups.tcl > $(1).log 2>&1

.PHONY: power-report

# The three corners run side by side, one thread each.
power-report:
	rm -rf $(POWER_OUT)
	mkdir -p $(POWER_OUT)
	test -f $(POWER_SIGNOFF)/activity/activity.tcl
	( $(call power_session,TT,POWER_WHATIF=1 POWER_ACTIVITY=$(abspath $(POWER_SIGNOFF))/activity/activity.tcl \
	    POWER_PORTS=$(abspath $(POWER_SIGNOFF))/power/ports.sdc \
	    POWER_LIBS='$(abspath $(wildcard $(POWER_SIGNOFF)/power/macro*.lib))') ) & typical=$$!; \
	( $(call power_session,SS,POWER_WHATIF=1) ) & slow=$$!; \
	( $(call power_session,FF,POWER_WHATIF=1) ) & fast=$$!; \
	status=0; wait $$typical || status=1; wait $$slow || status=1; wait $$fast || status=1; \
	if [ $$status != 0 ]; then tail -n 5 $(POWER_OUT)/*.log; exit 1; fi
	python3 scripts/power_summary.py --typical $(POWER_OUT)/TT.tsv --slow $(POWER_OUT)/SS.tsv \
	  --fast $(POWER_OUT)/FF.tsv --limits $(POWER_LIMITS) --slack-ps 17 40 100 300 \
	  | tee $(POWER_OUT)/summary.txt
