MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/murphi
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16

variant = -e 's/^  VARIANT: 0;/  VARIANT: $(1);/'

# FAULT VARIANTS AND THE ERROR EACH MUST REPORT
slot_protocol_faults := 1 2 3 4 5
slot_protocol_fault_1 := each slot has exactly one owner
slot_protocol_fault_2 := record of a page out of fill order
slot_protocol_fault_3 := record of a page out of fill order
slot_protocol_fault_4 := commit copied before every earlier page-end record reached the merge
slot_protocol_fault_5 := cfg write while the lane holds a page

cursor_pipeline_faults := 1 2 3 4 5
cursor_pipeline_fault_1 := cursor took a predicted window as replay data
cursor_pipeline_fault_2 := read data for an idle cursor
cursor_pipeline_fault_3 := page-end record counts disagree with the page
cursor_pipeline_fault_4 := cursor waited past one turn of the arbiter
cursor_pipeline_fault_5 := reorder entry overwritten

# Builds model $(1) edited by sed arguments $(3) as run $(2) and runs it.
# With $(4) empty the run must end without error, otherwise it must fail
# with message $(4).
define run_model
	mkdir -p $(MODEL_BUILD)
	sed $(3) $(MODEL_DIR)/$(1).m > $(MODEL_BUILD)/$(2).m
	[ "$(1)" = "$(2)" ] || ! cmp -s $(MODEL_DIR)/$(1).m $(MODEL_BUILD)/$(2).m
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection off \
	  --output $(MODEL_BUILD)/$(2).c $(MODEL_BUILD)/$(2).m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(2) $(MODEL_BUILD)/$(2).c -lpthread
	@if [ -z "$(4)" ]; then \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(2) > $(MODEL_BUILD)/$(2).log 2>&1 \
	    && grep -q "No error found" $(MODEL_BUILD)/$(2).log \
	    || { echo "FAIL $(2): see $(MODEL_BUILD)/$(2).log"; exit 1; }; \
	  echo "PASS $(2): `grep -A2 'State Space' $(MODEL_BUILD)/$(2).log | tail -1`"; \
	else \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(2) > $(MODEL_BUILD)/$(2).log 2>&1; \
	  grep -qF "$(4)" $(MODEL_BUILD)/$(2).log \
	    || { echo "FAIL $(2) did not report: $(4)"; exit 1; }; \
	  echo "PASS $(2) fails as expected: $(4)"; \
	fi

endef

.PHONY: model model-slot_protocol model-cursor_pipeline model-depths

model: model-slot_protocol model-cursor_pipeline

model-slot_protocol:
	$(call run_model,slot_protocol,slot_protocol,-e '',)
	$(foreach v,$(slot_protocol_faults),$(call run_model,slot_protocol,slot_protocol_v$(v),$(call variant,$(v)),$(slot_protocol_fault_$(v))))

model-cursor_pipeline:
	$(call run_model,cursor_pipeline,cursor_pipeline,-e '',)
	$(foreach v,$(cursor_pipeline_faults),$(call run_model,cursor_pipeline,cursor_pipeline_v$(v),$(call variant,$(v)),$(cursor_pipeline_fault_$(v))))

# Reorder depths 1 to 3, and fixed priority without the wait bounds, which
# must still retire within the watchdog.
model-depths:
	$(foreach d,1 2 3,$(call run_model,cursor_pipeline,cursor_pipeline_rob$(d),-e 's/^  ROB_DEPTH: 4;/  ROB_DEPTH: $(d);/',))
	$(call run_model,cursor_pipeline,cursor_pipeline_fixed,$(call variant,4) -e 's/^  CHECK_WAITS: true;/  CHECK_WAITS: false;/',)
