MODEL_DIR := build/model
MODEL_TIMEOUT := 300
RUMUR ?= rumur
MODEL_CC ?= cc
MODELS := fill_slot ray_table ray_table_even

.PHONY: model
.SECONDARY:

$(MODEL_DIR):
	mkdir -p $@

# VERIFIER SOURCES
$(MODEL_DIR)/fill_slot.c: models/fill_slot.m | $(MODEL_DIR)
	@command -v $(RUMUR) > /dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	$(RUMUR) --quiet --output $@ $<

$(MODEL_DIR)/ray_table.c: models/ray_table.m | $(MODEL_DIR)
	@command -v $(RUMUR) > /dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	$(RUMUR) --quiet --output $@ $<

# Same ray-table model with the hits shared evenly between the two rays
$(MODEL_DIR)/ray_table_even.c: models/ray_table.m | $(MODEL_DIR)
	@command -v $(RUMUR) > /dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	sed -e 's/HITS_FIRST_SLOT: 3;/HITS_FIRST_SLOT: 2;/' -e 's/HITS_OTHER_SLOT: 1;/HITS_OTHER_SLOT: 2;/' $< > $(MODEL_DIR)/ray_table_even.m
	grep -q 'HITS_OTHER_SLOT: 2;' $(MODEL_DIR)/ray_table_even.m
	$(RUMUR) --quiet --output $@ $(MODEL_DIR)/ray_table_even.m

# VERIFIERS
$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

# RUNS
# A model passes only when its verifier ends within the timeout and reports
# no error.
model: $(MODELS:%=$(MODEL_DIR)/%.verifier)
	@status=0; \
	for name in $(MODELS); do \
	  start=$$(date +%s); \
	  if timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$name.verifier > $(MODEL_DIR)/$$name.log 2>&1 \
	     && grep -q "No error found" $(MODEL_DIR)/$$name.log; then \
	    echo "model $$name passed in $$(( $$(date +%s) - start )) s:$$(grep -E '^\s*[0-9]+ states, [0-9]+ rules fired' $(MODEL_DIR)/$$name.log)"; \
	  else \
	    tail -n 40 $(MODEL_DIR)/$$name.log; \
	    echo "model $$name FAILED (see $(MODEL_DIR)/$$name.log)"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
