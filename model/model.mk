# ==============================================================================
# model.mk    Murphi models of the refcount bank
# ==============================================================================

MODEL_DIR     := build/model
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
MODELS        := bank_messages bank_pipeline

# The pipeline model restarts each finished run, so any state whose every
# successor is itself is a stop with work pending. The message model ends in
# a flush and relies on its liveness property alone.
MODEL_DEADLOCK_bank_messages := off
MODEL_DEADLOCK_bank_pipeline := stuttering

.PHONY: model

# Models run one after the other, each with MODEL_THREADS threads.
model: $(addprefix $(MODEL_DIR)/,$(MODELS))
	@for name in $(MODELS); do \
	  echo "model $$name"; \
	  if ! timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; then \
	    tail -60 $(MODEL_DIR)/$$name.log; \
	    echo "model $$name FAILED (log in $(MODEL_DIR)/$$name.log)"; \
	    exit 1; \
	  fi; \
	  if ! grep -q 'No error found' $(MODEL_DIR)/$$name.log; then \
	    echo "model $$name FAILED (no result in $(MODEL_DIR)/$$name.log)"; \
	    exit 1; \
	  fi; \
	  grep -E 'states, .* rules fired' $(MODEL_DIR)/$$name.log; \
	done

$(MODEL_DIR)/%: model/%.m model/model.mk
	@mkdir -p $(MODEL_DIR)
	rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection $(MODEL_DEADLOCK_$*) \
	  --output $@.c $<
	cc -std=c11 -O2 -mcx16 -o $@ $@.c -lpthread
