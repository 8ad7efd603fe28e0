BUILD ?= build
SIGNOFF ?= signoff

include tools/tools.mk
include flow/flow.mk
include flow/eco.mk
include flow/sizing.mk
include tb/bench.mk
include model/murphi/model.mk
include checks/checks.mk
include checks/flat.mk
include checks/view_flat.mk
include flow/correlation/correlation.mk
include flow/accounting/accounting.mk
include eco/eco.mk

.DEFAULT_GOAL := test

# CHECKS ON EVERY LANDING
# Function of the lane in release 1.2 and of both levels in revision 2, the
# lane's flow through global placement with its equivalence proof, each
# level's constraints before routing, and the floorplan and scan targets.
test: function function-eco eco-bench-bad ci-flow early check-placed

function:
	$(SIGNOFF) run signoff/pse_lane.toml $(SIGNOFF_VARS_pse_lane) --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/pse_lane

early: $(BUILD)/pse_lane/6_repair.def $(BUILD)/pse_top/1_synth.v lane-eco-views
	$(SIGNOFF) run signoff/pse_lane.toml $(SIGNOFF_VARS_pse_lane) --early $(BUILD)/pse_lane/6_repair.def --out $(BUILD)/ci/early_lane
	$(SIGNOFF) run signoff/pse_top.toml $(SIGNOFF_VARS_pse_top) --early $(BUILD)/pse_top/1_synth.v --out $(BUILD)/ci/early_top

check-placed: $(BUILD)/pse_lane/6_repair.odb
	$(MAKE) check-floorplan LEVEL=pse_lane
	$(MAKE) check-floorplan-bad LEVEL=pse_lane

# WHOLE SIGN-OFF (outside CI)
# Release 1.2's lane rebuilt from the checkout and revision 2's ECO on it, the
# top laid out from revision 2's sources on the ECO'd lane, the sign-off
# command on both, the equivalence proofs and the revision 2 bench's failing
# cases, then the project's own checks on revision 2's RTL and layouts. Every
# step runs, and the target fails if any did.
SIGNOFF_ECO_CHECKS := equivalence-pse_lane_eco equivalence-pse_top equivalence-eco-bad eco-bench-bad \
  check-page-path check-page-path-bad check-reset-x-rtl check-reset-x-bad
signoff:
	@status=0; \
	$(MAKE) gds-pse_lane || status=1; \
	$(MAKE) eco || status=1; \
	$(MAKE) gds-pse_top top-views || status=1; \
	$(MAKE) signoff-levels || status=1; \
	for target in $(SIGNOFF_ECO_CHECKS); do $(MAKE) $$target CHECKS_RTL_DIR=$(ECO_SOURCE_DIR)/rtl || status=1; done; \
	$(MAKE) checks-eco || status=1; \
	exit $$status

# HAND-OFF
# Every file that chip integration takes, each from a rule of its own, in
# $(HANDOFF). The lane's files are written once and serve all four copies.
# The lane is handed as its ECO'd layout, under the level's own file names.
# $(call handoff_level,LEVEL): the flow's level that is handed as LEVEL
handoff_level = $(if $(filter pse_lane,$(1)),pse_lane_eco,$(1))
handoff_dir = $(BUILD)/$(call handoff_level,$(1))

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_LEVELS := pse_lane pse_top
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF
HANDOFF_THREADS ?= 4
HANDOFF_LAYOUT ?= openroad -threads $(HANDOFF_THREADS)
HANDOFF_STA ?= sta -threads $(HANDOFF_THREADS)
HANDOFF_FILES :=
HANDOFF_REPORTS :=
TOP_VIEWS := $(BUILD)/pse_top/views
HANDOFF_LANE_VIEWS := $(call handoff_dir,pse_lane)/views

# TOP VIEWS
# One run a corner, from the constraints without a driving cell, on the routed
# top with the lane's views. Each run also writes the corner's SPEF.
$(BUILD)/pse_top/views.hash: $(BUILD)/pse_top/final.odb $(BUILD)/pse_top/spef/final.spef $(COMMON_SCRIPTS) $(FLOW_LIB)/views.tcl \
    flow/pse_top/setup.tcl $(pse_top_SDC) $(LANE_ECO_VIEWS)/pse_lane.lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(LANE_ECO_VIEWS)/pse_lane_$(corner).lib) FORCE
	$(call content_hash,$(filter-out FORCE,$^))

define top_view
$(TOP_VIEWS)/pse_top_$(1).lib: private export VIEW_CORNER = $(1)
$(TOP_VIEWS)/pse_top_$(1).lib: private export TIMING_VIEW = 1
$(TOP_VIEWS)/pse_top_$(1).lib: $(BUILD)/pse_top/views.hash
	$$(call run_stage,pse_top,views,views_$(1))
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call top_view,$(corner))))

top-views: $(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEWS)/pse_top_$(corner).lib)

# Files that each level's view run writes beside its view. A view run of SS
# also writes the abstract, which is copied whenever that view is rebuilt.
$(TOP_VIEWS)/pse_top.lef: $(TOP_VIEWS)/pse_top_SS.lib ;
$(BUILD)/pse_top/spef/pse_top_%.spef: $(TOP_VIEWS)/pse_top_%.lib ;

# LAYOUT, VIEWS, NETLISTS AND PARASITICS
# The handed parasitics are the flow's extraction of each level, which the
# views and the flat timing also read. It is made by the extractor and rules
# that sign-off runs, and gives sign-off's SPEF to the byte but for its date.
handoff_spef = $(call handoff_dir,$(1))/spef/$(1)_$(2).spef

define handoff_copy
$(HANDOFF)/$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
HANDOFF_FILES += $(HANDOFF)/$(1)
endef

$(foreach level,$(HANDOFF_LEVELS),\
  $(eval $(call handoff_copy,$(level).gds,$(call handoff_dir,$(level))/final.gds)) \
  $(eval $(call handoff_copy,$(level).lef,$(call handoff_dir,$(level))/views/$(level).lef \
    $(call handoff_dir,$(level))/views/$(level)_SS.lib)) \
  $(eval $(call handoff_copy,$(level).v,$(call handoff_dir,$(level))/final.v)) \
  $(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call handoff_copy,$(level)_$(corner).lib,$(call handoff_dir,$(level))/views/$(level)_$(corner).lib)) \
    $(eval $(call handoff_copy,$(level)_$(corner).spef,$(call handoff_spef,$(level),$(corner))))))

# CLOCK GATE LIBRARIES
# The kit's clock gates pass the clock on a conditional arc, which the timer
# turns off wherever the enable or the scan enable is held at 1. Every register
# behind a gate is then unclocked in shift. Sign-off times the gates without
# that condition, and so does every run below.
HANDOFF_LIB_DIR := $(HANDOFF_WORK)/lib

$(HANDOFF_LIB_DIR)/asap7sc7p5t_SEQ_%.lib: $(KIT)/lib/NLDM/asap7sc7p5t_SEQ_%.lib
	@mkdir -p $(@D)
	@awk '/timing_type : combinational/ { arc = NR } \
	  arc && NR == arc + 1 && /when : "\(ENA\) \+ \(!ENA \* SE\)";/ { sub(/when.*/, ""); removed++ } \
	  { print } END { if (!removed) exit 1 }' $< > $@ || { rm -f $@; echo "no clock gate condition in $<"; exit 1; }

# $(call handoff_libs,LEVEL,CORNER): the level's libraries at the corner, with
# the lane's view of that corner
handoff_libs = $(patsubst $(KIT)/lib/NLDM/asap7sc7p5t_SEQ_%,$(HANDOFF_LIB_DIR)/asap7sc7p5t_SEQ_%,\
  $(patsubst %/pse_lane_SS.lib,%/pse_lane_$(2).lib,$(call level_libs,$(call handoff_level,$(1)),$(2))))
handoff_lefs = $(KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$($(call handoff_level,$(1))_VT),$(KIT)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) \
  $($(call handoff_level,$(1))_MACRO_LEFS)

# STANDALONE CONSTRAINTS
# One file a level, mode and corner, from the routed layout and the corner's
# SPEF (flow/handoff/sdc.tcl). The first run reads the committed constraints as
# sign-off does and writes each port budget as a plain number, the second moves
# each number onto the slack that the budget gave. OpenROAD runs both, because
# it is the timer that sign-off runs. The flow's layout tool times the clock
# port's driving cell and output budgets differently.
SIGNOFF_PROCS := /opt/signoff/sdc.tcl

define handoff_sdc
$(HANDOFF_WORK)/$(1)_$(2)_$(3).hash: $(call handoff_dir,$(1))/final.def $(call handoff_spef,$(1),$(3)) \
    constraints/$(1)/$(2).sdc flow/handoff/sdc.tcl $(SIGNOFF_PROCS) $(call handoff_libs,$(1),$(3)) \
    $(call handoff_lefs,$(1)) FORCE
	$$(call content_hash,$$(filter-out FORCE,$$^))

$(HANDOFF)/$(1)_$(2)_$(3).sdc: $(HANDOFF_WORK)/$(1)_$(2)_$(3).hash
	@for step in resolve calibrate; do \
	  HANDOFF_STEP=$$$$step HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_DEF=$(call handoff_dir,$(1))/final.def \
	    HANDOFF_SPEF=$(call handoff_spef,$(1),$(3)) HANDOFF_SPEF_NAME=$(1)_$(3).spef HANDOFF_SDC=constraints/$(1)/$(2).sdc \
	    HANDOFF_DRAFT=$(HANDOFF_WORK)/$(1)_$(2)_$(3).draft HANDOFF_SLACK=$(HANDOFF_WORK)/$(1)_$(2)_$(3).slack \
	    HANDOFF_OUT=$(HANDOFF)/$(1)_$(2)_$(3).sdc FLOW_THREADS=$(HANDOFF_THREADS) \
	    HANDOFF_LIBS="$(call handoff_libs,$(1),$(3))" HANDOFF_LEFS="$(call handoff_lefs,$(1))" \
	    $(HANDOFF_LAYOUT) -no_init -no_splash -exit flow/handoff/sdc.tcl \
	    > $(HANDOFF_WORK)/$(1)_$(2)_$(3)_$$$$step.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(1)_$(2)_$(3)_$$$$step.log; exit 1; }; done
	@tail -1 $(HANDOFF_WORK)/$(1)_$(2)_$(3)_calibrate.log

$(HANDOFF_WORK)/$(1)_$(2)_$(3).slack: $(HANDOFF)/$(1)_$(2)_$(3).sdc ;

HANDOFF_FILES += $(HANDOFF)/$(1)_$(2)_$(3).sdc
endef

# TIMING OF THE HAND-OFF
# The timer reads the handed netlist, SPEF and constraints of each level, mode
# and corner, and the handed lane views at the top, as chip integration will.
# Each report gives the worst slack, and every port's beside its slack under
# the committed constraints. A port whose slack differs by more than
# HANDOFF_PORT_LIMIT ps fails the run.
HANDOFF_PORT_LIMIT ?= 0.1

define handoff_timing
$(HANDOFF)/timing/$(1)_$(2)_$(3).rpt: $(HANDOFF)/$(1).v $(HANDOFF)/$(1)_$(3).spef $(HANDOFF)/$(1)_$(2)_$(3).sdc \
    $(HANDOFF_WORK)/$(1)_$(2)_$(3).slack flow/handoff/timing.tcl \
    $(patsubst $(HANDOFF_LANE_VIEWS)/%,$(HANDOFF)/%,$(call handoff_libs,$(1),$(3)))
	@mkdir -p $$(@D)
	@HANDOFF_TOP=$(1) HANDOFF_NETLIST=$(HANDOFF)/$(1).v HANDOFF_SPEF=$(HANDOFF)/$(1)_$(3).spef \
	  HANDOFF_SDC=$(HANDOFF)/$(1)_$(2)_$(3).sdc HANDOFF_REFERENCE=$(HANDOFF_WORK)/$(1)_$(2)_$(3).slack \
	  HANDOFF_PORT_LIMIT=$(HANDOFF_PORT_LIMIT) HANDOFF_REPORT=$$@.new \
	  HANDOFF_LIBS="$(patsubst $(HANDOFF_LANE_VIEWS)/%,$(HANDOFF)/%,$(call handoff_libs,$(1),$(3)))" \
	  $(HANDOFF_STA) -no_init -no_splash -exit flow/handoff/timing.tcl > $$(@:.rpt=.log) 2>&1 \
	  || { tail -20 $$(@:.rpt=.log); exit 1; }
	@mv $$@.new $$@

HANDOFF_REPORTS += $(HANDOFF)/timing/$(1)_$(2)_$(3).rpt
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc,$(level),$(mode),$(corner))) \
  $(eval $(call handoff_timing,$(level),$(mode),$(corner))))))

# The flat timing reports and the top's pin order come from checks/flat.mk.
# The flat runs choose routed or placed inputs from the files that exist when
# make reads its makefiles, so the layouts and views are built first and the
# hand-off's files by a second make. That make is given the levels as make
# checks-eco gives them, with the flat runs in $(BUILD)/flat_eco unless
# FLAT_BUILD is set.
HANDOFF_LAYOUTS := eco gds-pse_top top-views
HANDOFF_FLAT_VARS := LANE_DIR=$(BUILD)/pse_lane_eco TOP_DIR=$(BUILD)/pse_top FLAT_PARASITICS=spef \
  FLAT_BUILD=$(if $(filter file,$(origin FLAT_BUILD)),$(BUILD)/flat_eco,$(FLAT_BUILD))
HANDOFF_FLAT_VARS += $(if $(filter-out $(FLAT_HANDOFF),$(HANDOFF)),FLAT_HANDOFF=$(HANDOFF))

# Run alone, handoff-files must be given the levels and folder that make
# handoff gives it, so that the flat reports and the pin order match the
# files beside them
ifneq ($(filter handoff-files,$(MAKECMDGOALS)),)
ifneq ($(LANE_DIR) $(TOP_DIR) $(FLAT_HANDOFF),$(call handoff_dir,pse_lane) $(call handoff_dir,pse_top) $(HANDOFF))
$(error handoff-files would mix levels or folders; run make handoff)
endif
endif

handoff:
	$(MAKE) $(HANDOFF_LAYOUTS)
	$(strip $(MAKE) handoff-files $(HANDOFF_FLAT_VARS))

handoff-files: $(HANDOFF_FILES) $(HANDOFF_REPORTS) handoff-flat handoff-pins
	@cd $(HANDOFF) && ls -l $(notdir $(HANDOFF_FILES)) pse_top_pins.txt
	@for report in $(HANDOFF_REPORTS); do \
	  printf '%-22s %s\n' $$(basename $$report .rpt) "$$(sed -n '4,6p' $$report | tr '\n' ' ')"; done

handoff-timing: $(HANDOFF_REPORTS)

.PHONY: handoff-timing

# PROTOCOL MODELS (outside CI)
models: model

.PHONY: test function early check-placed models signoff handoff handoff-files top-views
