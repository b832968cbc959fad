# Murphi models of the request queue and cache bank ordering rules

BUILD ?= ../build/model
THREADS ?= 4
TIME_LIMIT ?= 300
CC = cc
MODEL_CFLAGS = -O2 -mcx16
RUMUR_FLAGS = --threads $(THREADS) --pack-state off

MESSAGES_FLAGS = --deadlock-detection stuck
# The pipeline model has a clock rule that is always enabled, so deadlock is
# checked only by its liveness property.
PIPELINE_FLAGS = --deadlock-detection off

.PHONY: all messages pipeline variants tools clean

all: messages pipeline variants

tools:
	@command -v rumur >/dev/null || (apt-get update && apt-get install -y rumur)

$(BUILD):
	mkdir -p $(BUILD)

# Models as specified

messages: $(BUILD)/iecc_messages
	timeout $(TIME_LIMIT) $(BUILD)/iecc_messages > $(BUILD)/iecc_messages.log 2>&1 || (tail -40 $(BUILD)/iecc_messages.log; exit 1)
	grep -q 'No error found' $(BUILD)/iecc_messages.log
	tail -2 $(BUILD)/iecc_messages.log

pipeline: $(BUILD)/iecc_bank_pipeline
	timeout $(TIME_LIMIT) $(BUILD)/iecc_bank_pipeline > $(BUILD)/iecc_bank_pipeline.log 2>&1 || (tail -40 $(BUILD)/iecc_bank_pipeline.log; exit 1)
	grep -q 'No error found' $(BUILD)/iecc_bank_pipeline.log
	tail -2 $(BUILD)/iecc_bank_pipeline.log

$(BUILD)/iecc_messages.c: iecc_messages.m | tools $(BUILD)
	rumur $(RUMUR_FLAGS) $(MESSAGES_FLAGS) --output $@ $<

$(BUILD)/iecc_bank_pipeline.c: iecc_bank_pipeline.m | tools $(BUILD)
	rumur $(RUMUR_FLAGS) $(PIPELINE_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# Each variant clears one rule of the specification and must fail with the
# message of the fault that the rule removes.

define variant
	sed 's/^  $(2): true;/  $(2): false;/' $(1).m > $(BUILD)/$(1)_$(2).m
	grep -q '^  $(2): false;' $(BUILD)/$(1)_$(2).m
	rumur $(RUMUR_FLAGS) $(3) --output $(BUILD)/$(1)_$(2).c $(BUILD)/$(1)_$(2).m
	$(CC) $(MODEL_CFLAGS) -o $(BUILD)/$(1)_$(2) $(BUILD)/$(1)_$(2).c -lpthread
	! timeout $(TIME_LIMIT) $(BUILD)/$(1)_$(2) > $(BUILD)/$(1)_$(2).log 2>&1
	grep -q '$(4)' $(BUILD)/$(1)_$(2).log
	@echo "$(1) without $(2): $(4)"
endef

variants: iecc_messages.m iecc_bank_pipeline.m | tools $(BUILD)
	$(call variant,iecc_messages,TAG_PAIR_AT_ALLOCATION,$(MESSAGES_FLAGS),one miss-buffer entry per way)
	$(call variant,iecc_messages,HOLD_LOOKUP_BEHIND_MERGE,$(MESSAGES_FLAGS),read decoded with the check bytes of another value)
	$(call variant,iecc_messages,ISSUE_IN_REQUEST_ORDER,$(MESSAGES_FLAGS),read returned other data than the latest older write)
	$(call variant,iecc_messages,CHECK_FROM_RESULT,$(MESSAGES_FLAGS),read decoded with the check bytes of another value)
	$(call variant,iecc_messages,HOLD_BY_LINE,$(MESSAGES_FLAGS),read decoded with the check bytes of another value)
	$(call variant,iecc_messages,HAZARD_OLDER_ONLY,$(MESSAGES_FLAGS),deadlock)
	$(call variant,iecc_messages,LATE_JOIN_STALLS,$(MESSAGES_FLAGS),lookup left waiting on a completed entry)
	$(call variant,iecc_bank_pipeline,LATE_JOIN_STALLS,$(PIPELINE_FLAGS),lookup left waiting on a completed entry)
	$(call variant,iecc_bank_pipeline,SAME_CYCLE_FILL,$(PIPELINE_FLAGS),lookup left waiting on a completed entry)
	$(call variant,iecc_bank_pipeline,RESPONSE_QUEUE,$(PIPELINE_FLAGS),two lookup responses in one cycle on cb_res)

clean:
	rm -rf $(BUILD)
