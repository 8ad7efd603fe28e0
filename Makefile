BUILD ?= build
SIGNOFF ?= signoff

include tools/tools.mk
include flow/flow.mk
include tb/bench.mk
include model/murphi/model.mk
include checks/checks.mk
include checks/flat.mk

.DEFAULT_GOAL := test

# CHECKS ON EVERY LANDING
# Function at both levels, the lane's flow through global placement with its
# equivalence proof, each level's constraints before routing, and the
# floorplan and scan targets.
test: function ci-flow early check-placed

function:
	$(SIGNOFF) run signoff/pse_lane.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/pse_lane
	$(SIGNOFF) run signoff/pse_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/pse_top

early: $(BUILD)/pse_lane/6_repair.def $(BUILD)/pse_top/1_synth.v
	$(SIGNOFF) run signoff/pse_lane.toml --early $(BUILD)/pse_lane/6_repair.def --out $(BUILD)/ci/early_lane
	$(SIGNOFF) run signoff/pse_top.toml --early $(BUILD)/pse_top/1_synth.v --out $(BUILD)/ci/early_top

check-placed: $(BUILD)/pse_lane/6_repair.odb
	$(MAKE) check-floorplan LEVEL=pse_lane
	$(MAKE) check-floorplan-bad LEVEL=pse_lane

# PROTOCOL MODELS (outside CI)
models: model

.PHONY: test function early check-placed models
