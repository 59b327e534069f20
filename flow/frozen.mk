# ==============================================================================
# frozen.mk    Frozen layout checks of the 880 MHz revision
# ==============================================================================

FROZEN_START ?= $(FLOW_WORK)/results/asap7/clone_engine/base/6_final.odb
FROZEN_FINAL ?= $(FLOW_WORK)/results/asap7/clone_engine/880/6_final.odb

.PHONY: check-frozen frozen-cases

# Macro places and supply shapes that sign-off's [frozen] items leave out,
# after the edit in CHECK_EDIT if one is given
check-frozen:
	FROZEN_START=$(abspath $(FROZEN_START)) FROZEN_FINAL=$(abspath $(FROZEN_FINAL)) CHECK_EDIT=$(CHECK_EDIT) \
	  taskset -c $(FLOW_CPUS) openroad -no_init -no_splash -exit scripts/check_frozen.tcl

# Each case edits FROZEN_CASE_ODB in the check's session, never on disk, and
# compares it with the same database read unchanged. The check must fail with
# the message of the case's "Expect:" line.
FROZEN_CASES    := $(wildcard tests/cases/frozen_*.tcl)
FROZEN_CASE_ODB ?= $(FROZEN_START)

frozen-cases:
	test -n "$(FROZEN_CASES)"
	for case in $(FROZEN_CASES); do \
	  expect=$$(sed -n 's/^# Expect: //p' $$case); \
	  if output=$$($(MAKE) --no-print-directory check-frozen FROZEN_START=$(abspath $(FROZEN_CASE_ODB)) \
	      FROZEN_FINAL=$(abspath $(FROZEN_CASE_ODB)) CHECK_EDIT=$(CURDIR)/$$case 2>&1); then \
	    echo "$$case: passed, but must fail"; exit 1; \
	  fi; \
	  echo "$$output" | grep -q -e "$$expect" || { echo "$$case: no '$$expect'"; exit 1; }; \
	  echo "$$case: fails as expected, $$(echo "$$output" | grep -c '^FAIL:') FAIL lines"; \
	done
