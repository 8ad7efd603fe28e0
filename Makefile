BUILD ?= build
SIGNOFF ?= signoff

include tools/tools.mk
include flow/flow.mk
include flow/sizing.mk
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

early: $(BUILD)/pse_lane/6_repair.def $(BUILD)/pse_top/1_synth.v lane-views
	$(SIGNOFF) run signoff/pse_lane.toml --early $(BUILD)/pse_lane/6_repair.def --out $(BUILD)/ci/early_lane
	$(SIGNOFF) run signoff/pse_top.toml --early $(BUILD)/pse_top/1_synth.v --out $(BUILD)/ci/early_top

check-placed: $(BUILD)/pse_lane/6_repair.odb
	$(MAKE) check-floorplan LEVEL=pse_lane
	$(MAKE) check-floorplan-bad LEVEL=pse_lane

# WHOLE SIGN-OFF (outside CI)
# Both levels from the checkout to GDS and the sign-off command on each, then
# the project's own checks. Every step runs, and the target fails if any did.
SIGNOFF_SCRIPTS := checks flat-timing skew vt-mix
signoff:
	@status=0; \
	$(MAKE) signoff-levels || status=1; \
	for target in $(SIGNOFF_SCRIPTS); do $(MAKE) $$target || status=1; done; \
	$(MAKE) check-floorplan LEVEL=pse_lane || status=1; \
	$(MAKE) check-floorplan LEVEL=pse_top || status=1; \
	exit $$status

# HAND-OFF VIEWS
# The top's timing views, one corner a run, from the constraints without a
# driving cell, and copies of every view that chip integration takes.
HANDOFF := $(BUILD)/handoff
TOP_VIEWS := $(BUILD)/pse_top/views

define top_view
$(TOP_VIEWS)/pse_top_$(1).lib: private export VIEW_CORNER = $(1)
$(TOP_VIEWS)/pse_top_$(1).lib: private export TIMING_VIEW = 1
$(TOP_VIEWS)/pse_top_$(1).lib: $(BUILD)/pse_top/final.odb flow/lib/views.tcl constraints/pse_top/func.sdc
	$$(call run_stage,pse_top,views,views_$(1))
endef

$(foreach corner,SS TT FF,$(eval $(call top_view,$(corner))))

$(TOP_VIEWS)/pse_top.lef: $(TOP_VIEWS)/pse_top_SS.lib

handoff: $(BUILD)/pse_top/final.gds $(TOP_VIEWS)/pse_top.lef $(foreach corner,SS TT FF,$(TOP_VIEWS)/pse_top_$(corner).lib) lane-views
	mkdir -p $(HANDOFF)
	cp $(BUILD)/pse_top/final.gds $(HANDOFF)/pse_top.gds
	cp $(TOP_VIEWS)/pse_top.lef $(TOP_VIEWS)/pse_top_*.lib $(HANDOFF)/
	cp $(BUILD)/pse_top/final.v $(HANDOFF)/pse_top.v
	cp $(BUILD)/pse_lane/final.v $(HANDOFF)/pse_lane.v
	for corner in SS FF; do \
	  cp $(BUILD)/pse_top/spef/pse_top_$$corner.spef $(HANDOFF)/; \
	  cp $(BUILD)/pse_lane/spef/pse_lane_$$corner.spef $(HANDOFF)/; \
	done
	cp constraints/pse_top/func.sdc $(HANDOFF)/pse_top_func.sdc
	cp constraints/pse_top/shift.sdc $(HANDOFF)/pse_top_shift.sdc
	ls -l $(HANDOFF)

# PROTOCOL MODELS (outside CI)
models: model

.PHONY: test function early check-placed models signoff handoff
