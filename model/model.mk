# MURPHI MODELS
MODEL_DIR ?= model
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
MODELS = harq_process harq_interlock

RUMUR ?= rumur
RUMUR_FLAGS = --threads $(MODEL_THREADS) --deadlock-detection off --pack-state off --colour off
MODEL_CFLAGS = -std=gnu11 -O2 -mcx16

.PHONY: model
model: $(addprefix $(MODEL_BUILD)/,$(MODELS))
	@for name in $(MODELS); do \
	  echo "model $$name"; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -A2 -e "^Status" -e "^State Space" $(MODEL_BUILD)/$$name.log | grep -v -e "^--" -e "^$$"; \
	  if [ $$status -ne 0 ]; then echo "model $$name failed with status $$status"; exit 1; fi; \
	done

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	mkdir -p $(@D)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread
