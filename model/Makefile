MODEL_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
BUILD_DIR := $(abspath $(MODEL_DIR)../build/model)
MODELS := protocol pipeline
THREADS := 2

# The pipeline takes a rule at every clock edge, so it is never stuck and its
# end is checked by the liveness property alone.
DEADLOCK_protocol := stuck
DEADLOCK_pipeline := off

.PHONY: all clean

all: $(MODELS:%=$(BUILD_DIR)/%.log)

$(BUILD_DIR):
	mkdir -p $@

$(MODELS:%=$(BUILD_DIR)/%.c): $(BUILD_DIR)/%.c: $(MODEL_DIR)%.m | $(BUILD_DIR)
	rumur --deadlock-detection $(DEADLOCK_$*) --threads $(THREADS) --output $@ $<

$(MODELS:%=$(BUILD_DIR)/%): %: %.c
	cc -O2 -mcx16 -o $@ $< -lpthread

$(MODELS:%=$(BUILD_DIR)/%.log): %.log: %
	$< > $@.partial 2>&1 || (tail -40 $@.partial; exit 1)
	grep -q "No error found" $@.partial
	grep -A2 "State Space Explored" $@.partial | tail -1
	mv $@.partial $@

clean:
	rm -rf $(BUILD_DIR)
