# Murphi protocol models, run with rumur

MODEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD_DIR := $(abspath $(MODEL_DIR)/../build/model)
RUMUR := rumur
RUMUR_FLAGS := --threads 2 --deadlock-detection off --pack-state off
CC := gcc
CFLAGS := -O2 -mcx16
TIME_LIMIT := 300

.PHONY: model messages pipeline pipeline-three clean

model: messages pipeline pipeline-three

$(BUILD_DIR):
	mkdir -p $@

# a verifier exits non-zero on any error, and timeout on an overrun
define run_verifier
	timeout $(TIME_LIMIT) $(1) > $(1).log 2>&1 || { tail -n 60 $(1).log; exit 1; }
	grep -q "No error found" $(1).log
	grep "states," $(1).log | tail -n 1
endef

messages: | $(BUILD_DIR)
	$(RUMUR) $(RUMUR_FLAGS) --deadlock-detection stuck -o $(BUILD_DIR)/llc_messages.c $(MODEL_DIR)/llc_messages.m
	$(CC) $(CFLAGS) -o $(BUILD_DIR)/llc_messages $(BUILD_DIR)/llc_messages.c -lpthread
	$(call run_verifier,$(BUILD_DIR)/llc_messages)

pipeline: | $(BUILD_DIR)
	$(RUMUR) $(RUMUR_FLAGS) -o $(BUILD_DIR)/llc_pipeline.c $(MODEL_DIR)/llc_pipeline.m
	$(CC) $(CFLAGS) -o $(BUILD_DIR)/llc_pipeline $(BUILD_DIR)/llc_pipeline.c -lpthread
	$(call run_verifier,$(BUILD_DIR)/llc_pipeline)

# Three requests fill the two-entry replay queue, too many states for a
# full search, so this run stops at depth 28.
pipeline-three: | $(BUILD_DIR)
	sed 's/MAX_REQUESTS: 2;/MAX_REQUESTS: 3;/' $(MODEL_DIR)/llc_pipeline.m > $(BUILD_DIR)/llc_pipeline_three.m
	grep -q "MAX_REQUESTS: 3;" $(BUILD_DIR)/llc_pipeline_three.m
	$(RUMUR) $(RUMUR_FLAGS) --bound 28 -o $(BUILD_DIR)/llc_pipeline_three.c $(BUILD_DIR)/llc_pipeline_three.m
	$(CC) $(CFLAGS) -o $(BUILD_DIR)/llc_pipeline_three $(BUILD_DIR)/llc_pipeline_three.c -lpthread
	$(call run_verifier,$(BUILD_DIR)/llc_pipeline_three)

clean:
	rm -rf $(BUILD_DIR)
