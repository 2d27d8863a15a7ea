BUILD := $(abspath ../build/model)
RUMUR := rumur
RUMUR_FLAGS := --threads 2
CC := gcc
CFLAGS := -std=c11 -O2 -mcx16
LIMIT := 300

CTX_WRONG := WRONG_PIN_FLAG WRONG_VICTIM_IGNORES_PIN WRONG_CONFIG_EARLY WRONG_NO_WRITE_BACK WRONG_PLACE_IGNORES_ERROR WRONG_HOLD_SPILL
STAG_WRONG := WRONG_FENCE_FROM_ANSWER WRONG_GRANT_ANY_ORDER WRONG_RELEASE_WAITS_INVALIDATE WRONG_LOOKUP_PASSES_INVALIDATE

.PHONY: all ctx_cache stag_table wrong
.SECONDARY:

all: ctx_cache stag_table

ctx_cache: $(BUILD)/ctx_cache.result $(BUILD)/ctx_cache_evict.result

stag_table: $(BUILD)/stag_table.result $(BUILD)/stag_table_banks.result

$(BUILD):
	@command -v $(RUMUR) > /dev/null || { echo "rumur not found: apt-get install rumur"; exit 1; }
	mkdir -p $@

$(BUILD)/ctx_cache.m: ctx_cache.m | $(BUILD)
	cp $< $@

# one entry for two connections, so that a valid entry is evicted and written back
$(BUILD)/ctx_cache_evict.m: ctx_cache.m | $(BUILD)
	sed 's/^  ENTRIES: 2;/  ENTRIES: 1;/' $< > $@

$(BUILD)/stag_table.m: stag_table.m | $(BUILD)
	cp $< $@

# two tags in two banks without the liveness property, which takes too long there
$(BUILD)/stag_table_banks.m: stag_table.m | $(BUILD)
	sed 's/^  TAGS: 1;/  TAGS: 2;/; /^liveness/,$$d' $< > $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.result: $(BUILD)/%.verifier
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1 || { tail -n 40 $(BUILD)/$*.log; exit 1; }
	grep -h -E 'No error found|states, .* rules fired' $(BUILD)/$*.log | tee $@

# every wrong rule must give a counterexample
wrong: | $(BUILD)
	@for switch in $(CTX_WRONG); do \
	  sed "s/^  $$switch: false;/  $$switch: true;/" ctx_cache.m > $(BUILD)/wrong_$$switch.m; \
	done
	@for switch in $(STAG_WRONG); do \
	  sed "s/^  $$switch: false;/  $$switch: true;/" stag_table.m > $(BUILD)/wrong_$$switch.m; \
	done
	@sed -i 's/^  ENTRIES: 2;/  ENTRIES: 1;/' $(BUILD)/wrong_WRONG_PIN_FLAG.m $(BUILD)/wrong_WRONG_VICTIM_IGNORES_PIN.m $(BUILD)/wrong_WRONG_NO_WRITE_BACK.m
	@status=0; \
	for switch in $(CTX_WRONG) $(STAG_WRONG); do \
	  model=$(BUILD)/wrong_$$switch; \
	  $(RUMUR) $(RUMUR_FLAGS) --output $$model.c $$model.m && $(CC) $(CFLAGS) -o $$model.verifier $$model.c -lpthread || exit 1; \
	  timeout $(LIMIT) $$model.verifier > $$model.log 2>&1; result=$$?; \
	  if [ $$result -eq 0 ] || [ $$result -eq 124 ]; then \
	    echo "$$switch: no counterexample"; status=1; \
	  else \
	    echo "$$switch: $$(sed -n '/error trace for the error/{n;n;s/^[[:space:]]*//;p;q}' $$model.log)"; \
	  fi; \
	done; \
	exit $$status
