BUILD ?= build
FLOW_LIB := flow/lib
export FLOW_BUILD := $(abspath $(BUILD))
KLAYOUT ?= klayout
SIGNOFF ?= signoff
KIT := $(FLOW_HOME)/platforms/asap7
LEVEL ?= pse_lane
FLOW_LEVELS := pse_lane pse_top
ECO_SOURCE_DIR ?= $(BUILD)/eco
ECO_SOURCES_READY ?= $(ECO_SOURCE_DIR)/sources.hash

# LEVELS
pse_lane_TOP := pse_lane
pse_lane_SDC := constraints/pse_lane/func.sdc
pse_lane_SHIFT_SDC := constraints/pse_lane/shift.sdc
pse_lane_SOURCES := rtl/pse_lane.sv
pse_lane_RTL = $(RTL_SOURCES)
pse_lane_VT := LVT RVT
pse_lane_MACRO_LIBS := $(KIT)/lib/NLDM/fakeram_256x64.lib
pse_lane_MACRO_LEFS := $(KIT)/lef/fakeram_256x64.lef
pse_lane_BLACKBOXES :=
pse_lane_MACRO_GDS :=

# The top is laid out from revision 2's sources (eco/eco.mk) and times its
# lanes by the ECO'd lane's views
LANE_VIEWS := $(BUILD)/pse_lane/views
LANE_ECO_VIEWS := $(BUILD)/pse_lane_eco/views
pse_top_TOP := pse_top
pse_top_SDC := constraints/pse_top/func.sdc
pse_top_SHIFT_SDC := constraints/pse_top/shift.sdc
pse_top_SOURCES := $(ECO_SOURCE_DIR)/rtl/pse_top.sv
pse_top_RTL := $(ECO_SOURCES_READY)
pse_top_VT := LVT RVT
pse_top_MACRO_LIBS := $(KIT)/lib/NLDM/fakeram_256x128.lib $(LANE_ECO_VIEWS)/pse_lane_SS.lib
pse_top_MACRO_LEFS := $(KIT)/lef/fakeram_256x128.lef $(LANE_ECO_VIEWS)/pse_lane.lef
pse_top_BLACKBOXES := pse_lane
pse_top_FAST_LIBS := $(LANE_ECO_VIEWS)/pse_lane_FF.lib
pse_top_BUDGETS := flow/pse_top/budgets.tcl constraints/pse_lane/func.sdc $(LANE_ECO_VIEWS)/pse_lane_FF.lib
pse_top_MACRO_GDS := $(BUILD)/pse_lane_eco/final.gds

# Standard cells of a corner in the level's flavours, then its macros
level_libs = $(foreach vt,$($(1)_VT),\
  $(KIT)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(2)_nldm_220122.lib.gz \
  $(KIT)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(2)_nldm_211120.lib.gz \
  $(KIT)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(2)_nldm_211120.lib.gz \
  $(KIT)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(2)_nldm_211120.lib.gz \
  $(KIT)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(2)_nldm_220123.lib) \
  $($(1)_MACRO_LIBS)

# CONTENT HASHES
# A stage runs again when the content of an input changes, not its date. Its
# hash file holds the sums of its inputs and is replaced only when they differ.
define content_hash
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call run_stage,LEVEL,SCRIPT,STAGE)
define run_stage
	@mkdir -p $(BUILD)/$(1)/logs
	@start=$$(date +%s); \
	if ! $(call pnr_step,$(1),$(FLOW_LIB)/$(2).tcl,$(BUILD)/$(1)/logs/$(3).log); then \
	  tail -25 $(BUILD)/$(1)/logs/$(3).log; exit 1; fi; \
	echo "$(1) $(3) $$(($$(date +%s) - start)) s" | tee -a $(BUILD)/$(1)/logs/times.txt
endef

# $(call run_extract,LEVEL,DEF,SPEF,STAGE): parasitics of a routed DEF of the
# level's build folder, by OpenROAD's extractor, which sign-off also runs. The
# layout tool's own extraction did not agree with it (flow/lib/extract.tcl).
EXTRACTOR ?= openroad
define run_extract
	@mkdir -p $(BUILD)/$(1)/logs
	@start=$$(date +%s); \
	if ! LEVEL=$(1) EXTRACT_DEF=$(BUILD)/$(1)/$(2) EXTRACT_SPEF=$(BUILD)/$(1)/$(3) \
	    $(EXTRACTOR) -no_init -no_splash -exit $(FLOW_LIB)/extract.tcl > $(BUILD)/$(1)/logs/$(4).log 2>&1; then \
	  tail -25 $(BUILD)/$(1)/logs/$(4).log; exit 1; fi; \
	echo "$(1) $(4) $$(($$(date +%s) - start)) s" | tee -a $(BUILD)/$(1)/logs/times.txt
endef

FORCE:

# Constraints of an experiment count among every layout stage's inputs, so
# that no stage keeps a database built from other constraints.
COMMON_SCRIPTS := $(FLOW_LIB)/common.tcl $(PNR_HOOKS) $(TOOL_VERSIONS) $(FLOW_SDC)
RTL_SOURCES := $(wildcard rtl/*.sv)

# STAGES OF ONE LEVEL
define level_rules
$(BUILD)/$(1)/1_synth.hash: $($(1)_RTL) $($(1)_SDC) $(SYNTH_SCRIPTS) $(TOOL_VERSIONS) $($(1)_MACRO_LIBS) $($(1)_MACRO_LEFS) FORCE
	$$(call content_hash,$$(filter-out FORCE,$$^))

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.hash
	@mkdir -p $(BUILD)/$(1)/logs; start=$$$$(date +%s); \
	if ! $$(call synthesize,$(1)); then tail -25 $(BUILD)/$(1)/synth/synth.log; exit 1; fi; \
	echo "$(1) 1_synth $$$$(($$$$(date +%s) - start)) s" | tee -a $(BUILD)/$(1)/logs/times.txt
	cp $(BUILD)/$(1)/synth/netlist.v $$@

$(BUILD)/$(1)/2_floorplan.hash: $(BUILD)/$(1)/1_synth.v $(COMMON_SCRIPTS) $(FLOW_LIB)/floorplan.tcl \
    $(FLOW_LIB)/outline.tcl $(addprefix flow/$(1)/,setup.tcl floorplan.tcl pins.tcl pdn.tcl) \
    $($(1)_SDC) $($(1)_BUDGETS) $($(1)_MACRO_LEFS) FORCE
	$$(call content_hash,$$(filter-out FORCE,$$^))

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/2_floorplan.hash
	$$(call run_stage,$(1),floorplan,2_floorplan)

$(BUILD)/$(1)/3_scan.hash: $(BUILD)/$(1)/2_floorplan.odb $(COMMON_SCRIPTS) $(FLOW_LIB)/scan_swap.tcl \
    flow/$(1)/setup.tcl $($(1)_SDC) $($(1)_BUDGETS) FORCE
	$$(call content_hash,$$(filter-out FORCE,$$^))

$(BUILD)/$(1)/3_scan.odb: $(BUILD)/$(1)/3_scan.hash
	$$(call run_stage,$(1),scan_swap,3_scan)

$(BUILD)/$(1)/4_place.hash: $(BUILD)/$(1)/3_scan.odb $(COMMON_SCRIPTS) $(FLOW_LIB)/place.tcl \
    flow/$(1)/setup.tcl $($(1)_SDC) $($(1)_BUDGETS) FORCE
	$$(call content_hash,$$(filter-out FORCE,$$^))

$(BUILD)/$(1)/4_place.odb: $(BUILD)/$(1)/4_place.hash
	$$(call run_stage,$(1),place,4_place)

$(BUILD)/$(1)/5_stitch.hash: $(BUILD)/$(1)/4_place.odb $(COMMON_SCRIPTS) $(FLOW_LIB)/scan_stitch.tcl \
    flow/$(1)/setup.tcl $($(1)_SDC) $($(1)_BUDGETS) FORCE
	$$(call content_hash,$$(filter-out FORCE,$$^))

$(BUILD)/$(1)/5_stitch.odb: $(BUILD)/$(1)/5_stitch.hash
	$$(call run_stage,$(1),scan_stitch,5_stitch)

$(BUILD)/$(1)/6_repair.hash: $(BUILD)/$(1)/5_stitch.odb $(COMMON_SCRIPTS) $(FLOW_LIB)/repair.tcl \
    flow/$(1)/setup.tcl flow/$(1)/eco.tcl $($(1)_SDC) $($(1)_BUDGETS) FORCE
	$$(call content_hash,$$(filter-out FORCE,$$^))

$(BUILD)/$(1)/6_repair.odb: $(BUILD)/$(1)/6_repair.hash
	$$(call run_stage,$(1),repair,6_repair)

$(BUILD)/$(1)/7_clock.hash: $(BUILD)/$(1)/6_repair.odb $(COMMON_SCRIPTS) $(FLOW_LIB)/clock.tcl \
    flow/$(1)/setup.tcl flow/$(1)/clock.tcl $($(1)_SDC) $($(1)_BUDGETS) $($(1)_FAST_LIBS) FORCE
	$$(call content_hash,$$(filter-out FORCE,$$^))

$(BUILD)/$(1)/7_clock.odb: $(BUILD)/$(1)/7_clock.hash
	$$(call run_stage,$(1),clock,7_clock)

$(BUILD)/$(1)/8_groute.hash: $(BUILD)/$(1)/7_clock.odb $(COMMON_SCRIPTS) $(FLOW_LIB)/global_route.tcl \
    flow/$(1)/setup.tcl $($(1)_SDC) $($(1)_SHIFT_SDC) $($(1)_BUDGETS) $($(1)_FAST_LIBS) FORCE
	$$(call content_hash,$$(filter-out FORCE,$$^))

$(BUILD)/$(1)/8_groute.odb: $(BUILD)/$(1)/8_groute.hash
	$$(call run_stage,$(1),global_route,8_groute)

$(BUILD)/$(1)/9_route.hash: $(BUILD)/$(1)/8_groute.odb $(COMMON_SCRIPTS) $(FLOW_LIB)/detail_route.tcl \
    flow/$(1)/setup.tcl $($(1)_SDC) $($(1)_BUDGETS) $($(1)_FAST_LIBS) FORCE
	$$(call content_hash,$$(filter-out FORCE,$$^))

$(BUILD)/$(1)/9_route.odb: $(BUILD)/$(1)/9_route.hash
	$$(call run_stage,$(1),detail_route,9_route)

# Repair on the routed layout, timed on the extractor's parasitics
$(BUILD)/$(1)/10_route_repair.hash: $(BUILD)/$(1)/9_route.odb $(COMMON_SCRIPTS) $(FLOW_LIB)/extract.tcl \
    $(FLOW_LIB)/route_repair.tcl flow/$(1)/setup.tcl $($(1)_SDC) $($(1)_SHIFT_SDC) $($(1)_BUDGETS) $($(1)_FAST_LIBS) \
    $($(1)_MACRO_LEFS) FORCE
	$$(call content_hash,$$(filter-out FORCE,$$^))

$(BUILD)/$(1)/10_route_repair.odb: $(BUILD)/$(1)/10_route_repair.hash
	$$(call run_extract,$(1),9_route.def,9_route.spef,9_extract)
	$$(call run_stage,$(1),route_repair,10_route_repair)

$(BUILD)/$(1)/final.hash: $(BUILD)/$(1)/10_route_repair.odb $(COMMON_SCRIPTS) $(FLOW_LIB)/final.tcl \
    $(FLOW_LIB)/extract.tcl $(FLOW_LIB)/final_report.tcl $(FLOW_LIB)/final_report_signoff.tcl flow/$(1)/setup.tcl $($(1)_SDC) $($(1)_BUDGETS) \
    $($(1)_FAST_LIBS) $($(1)_MACRO_LEFS) FORCE
	$$(call content_hash,$$(filter-out FORCE,$$^))

$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/final.hash
	$$(call run_stage,$(1),final,11_final)
	@mkdir -p $(BUILD)/$(1)/spef
	$$(call run_extract,$(1),final.def,spef/final.spef,11_extract)
	$$(call run_stage,$(1),final_report,11_final_report)
	$$(call run_stage,$(1),final_report_signoff,11_final_report_signoff)

# GDS
# KLayout streams the final DEF with the cells' own layouts as instances.
$(BUILD)/$(1)/gds.hash: $(BUILD)/$(1)/final.def $(FLOW_LIB)/gds.py $($(1)_MACRO_LEFS) $($(1)_MACRO_GDS) FORCE
	$$(call content_hash,$$(filter-out FORCE,$$^))

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/gds.hash
	@mkdir -p $(BUILD)/$(1)/logs
	$(KLAYOUT) -zz -r $(FLOW_LIB)/gds.py -rd design=$(BUILD)/$(1)/final.def -rd out=$$@ \
	  -rd lefs="$(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,$($(1)_VT),$(KIT)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) $($(1)_MACRO_LEFS)" \
	  -rd gds="$(foreach vt,$($(1)_VT),$(KIT)/gds/asap7sc7p5t_28_$(subst VT,,$(vt))_220121a.gds) $($(1)_MACRO_GDS)" \
	  > $(BUILD)/$(1)/logs/gds.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/gds.log; exit 1; }

$(BUILD)/$(1)/checks.hash: $(BUILD)/$(1)/5_stitch.odb $(COMMON_SCRIPTS) $(FLOW_LIB)/checks.tcl flow/$(1)/setup.tcl $($(1)_SDC) $($(1)_BUDGETS) FORCE
	$$(call content_hash,$$(filter-out FORCE,$$^))

$(BUILD)/$(1)/checks.pass: $(BUILD)/$(1)/checks.hash
	$$(call run_stage,$(1),checks,checks)
	touch $$@

# Files that a stage writes beside its database
$(BUILD)/$(1)/2_floorplan.def: $(BUILD)/$(1)/2_floorplan.odb ;
$(BUILD)/$(1)/5_stitch.v $(BUILD)/$(1)/reports/5_scan_chains.rpt: $(BUILD)/$(1)/5_stitch.odb ;
$(BUILD)/$(1)/6_repair.def $(BUILD)/$(1)/6_repair.v: $(BUILD)/$(1)/6_repair.odb ;
$(BUILD)/$(1)/7_clock.def: $(BUILD)/$(1)/7_clock.odb ;
$(BUILD)/$(1)/9_route.def: $(BUILD)/$(1)/9_route.odb ;
$(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v $(BUILD)/$(1)/spef/final.spef: $(BUILD)/$(1)/final.odb ;

synth-$(1): $(BUILD)/$(1)/1_synth.v
floorplan-$(1): $(BUILD)/$(1)/2_floorplan.odb
place-$(1): $(BUILD)/$(1)/6_repair.odb
clock-$(1): $(BUILD)/$(1)/7_clock.odb
route-$(1): $(BUILD)/$(1)/final.odb
gds-$(1): $(BUILD)/$(1)/final.gds
equivalence-$(1): $(BUILD)/$(1)/equivalence/pass

# A whole sign-off run takes minutes and much of the machine's memory, so it is never
# started as a side effect of another target.
signoff-$(1): $(BUILD)/$(1)/final.gds
	$$(call signoff_run,$(1))

.PHONY: synth-$(1) floorplan-$(1) place-$(1) clock-$(1) route-$(1) gds-$(1) signoff-$(1) equivalence-$(1)
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call level_rules,$(level))))

# LANE VIEWS FOR THE TOP
# One run a corner, from the constraints without a driving cell, on the routed
# lane with extracted parasitics. Each run also writes the corner's SPEF.
# The variables are private because make hands a target's own variables to
# every prerequisite that it rebuilds on the way. A lane rebuilt for its views
# was otherwise synthesized and placed from the constraints without a driving cell.
$(BUILD)/pse_lane/views.hash: $(BUILD)/pse_lane/final.odb $(BUILD)/pse_lane/spef/final.spef $(COMMON_SCRIPTS) \
    $(FLOW_LIB)/views.tcl flow/pse_lane/setup.tcl $(pse_lane_SDC) FORCE
	$(call content_hash,$(filter-out FORCE,$^))

define lane_view
$(LANE_VIEWS)/pse_lane_$(1).lib: private export VIEW_CORNER = $(1)
$(LANE_VIEWS)/pse_lane_$(1).lib: private export TIMING_VIEW = 1
$(LANE_VIEWS)/pse_lane_$(1).lib: $(BUILD)/pse_lane/views.hash
	$$(call run_stage,pse_lane,views,views_$(1))
endef

$(foreach corner,SS TT FF,$(eval $(call lane_view,$(corner))))

# The SS view run writes the abstract beside its view, so the LEF is rebuilt
# whenever that view is. The empty recipe keeps make from looking for another.
$(LANE_VIEWS)/pse_lane.lef: $(LANE_VIEWS)/pse_lane_SS.lib ;

lane-views: $(LANE_VIEWS)/pse_lane.lef $(LANE_VIEWS)/pse_lane_TT.lib $(LANE_VIEWS)/pse_lane_FF.lib
views: lane-views

# Sign-off times the placed top with the ECO'd lane's views of every corner
place-pse_top: lane-eco-views
signoff-pse_top: lane-eco-views

# PICTURES
# A small picture of each routed level for the run records, under 200 KB
pse_lane_PICTURE_SCALE := 0.32
pse_top_PICTURE_SCALE := 0.8
pse_top_PICTURE_HIDDEN := M8 V8 M9 V7

runs/%.png: $(BUILD)/%/final.def $(FLOW_LIB)/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_RESOLUTION=$($*_PICTURE_SCALE) \
	  PICTURE_HIDDEN_LAYERS="$($*_PICTURE_HIDDEN)" \
	  PICTURE_LEFS="$(foreach vt,$($*_VT),$(KIT)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) $($*_MACRO_LEFS)" \
	  openroad -no_init -no_splash -exit $(FLOW_LIB)/picture.tcl > $(BUILD)/$*/logs/picture.log 2>&1

pictures: runs/pse_lane.png runs/pse_top.png

# SIGN-OFF
# Eight cores each, one level at a time: the top's deck windows take most of
# its run. SIGNOFF_FLAGS passes more options, such as --record.
SIGNOFF_CORES_pse_lane := 8
SIGNOFF_CORES_pse_top := 8
SIGNOFF_FLAGS ?=

# The configurations name the level's build folders as variables, which
# follow BUILD here
SIGNOFF_VARS_pse_lane = -D out=$(BUILD)/pse_lane
SIGNOFF_VARS_pse_top = -D out=$(BUILD)/pse_top -D lane=$(BUILD)/pse_lane_eco

# $(call signoff_run,LEVEL): the verdict is the log's last line; OPEN exits 0
define signoff_run
	@mkdir -p $(BUILD)/signoff
	@start=$$(date +%s); \
	$(SIGNOFF) run signoff/$(1).toml $(SIGNOFF_VARS_$(1)) -j $(SIGNOFF_CORES_$(1)) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(1) \
	  > $(BUILD)/signoff/$(1).log 2>&1; status=$$?; \
	echo "$(1) signoff $$(($$(date +%s) - start)) s" | tee -a $(BUILD)/$(1)/logs/times.txt; \
	tail -1 $(BUILD)/signoff/$(1).log; exit $$status
endef

# TARGETS
ci-flow: $(BUILD)/pse_top/1_synth.v $(BUILD)/pse_lane/checks.pass $(BUILD)/pse_lane/equivalence/pass

# FLOORPLAN AND SCAN CHECK
# Each level is read from its own folder, which revision 2's checks point at
# the ECO's, with the chain report and placed stage named there. An option
# goes on the command only for a file other than the base's, so the base's
# commands stay as they were. The floorplan DEF is always the base level's,
# because an ECO keeps the floorplan.
LANE_DIR ?= $(BUILD)/pse_lane
TOP_DIR ?= $(BUILD)/pse_top
LANE_CHAIN_REPORT ?= reports/5_scan_chains.rpt
TOP_CHAIN_REPORT ?= reports/5_scan_chains.rpt
PLACED_STAGE ?= 6_repair
level_dir = $(if $(filter pse_top,$(1)),$(TOP_DIR),$(LANE_DIR))

# $(call floorplan_option,OPTION,FILE,BASE FILE)
floorplan_option = $(if $(filter-out $(3),$(2)),$(1) $(2))
floorplan_options = $(call floorplan_option,--def,$(call level_dir,$(1))/$(PLACED_STAGE).def,$(BUILD)/$(1)/6_repair.def) \
  $(if $(filter pse_top,$(1)),\
    $(call floorplan_option,--lane-lef,$(LANE_DIR)/views/pse_lane.lef,$(LANE_VIEWS)/pse_lane.lef) \
    $(call floorplan_option,--lane-chains,$(LANE_DIR)/$(LANE_CHAIN_REPORT),$(BUILD)/pse_lane/reports/5_scan_chains.rpt) \
    $(call floorplan_option,--pin-order,$(FLAT_HANDOFF)/pse_top_pins.txt,$(BUILD)/handoff/pse_top_pins.txt))

# $(call check_floorplan,LEVEL): a --def or --pin-order given after it
# replaces the one here
check_floorplan = python3 flow/check_floorplan.py $(strip --level $(1) --build $(BUILD) $(call floorplan_options,$(1)))

# check-floorplan-bad swaps one pin with its neighbour in a copy of the placed
# DEF and passes only if the check then fails.
MOVED_PIN ?= clk
MOVED_PIN_DIR = $(call level_dir,$(LEVEL))/reports
CHECK_INPUTS = $(call level_dir,$(LEVEL))/$(PLACED_STAGE).odb $(if $(filter pse_top,$(LEVEL)),$(LANE_DIR)/views/pse_lane.lef)

check-floorplan: $(CHECK_INPUTS)
	$(call check_floorplan,$(LEVEL))

check-floorplan-bad: $(CHECK_INPUTS)
	$(call check_floorplan,$(LEVEL)) \
	  --write-moved-pin $(MOVED_PIN) $(MOVED_PIN_DIR)/moved_pin.def
	@if $(call check_floorplan,$(LEVEL)) \
	    --def $(MOVED_PIN_DIR)/moved_pin.def > $(MOVED_PIN_DIR)/moved_pin.txt; then \
	  echo "check-floorplan passed a DEF with $(MOVED_PIN) moved"; exit 1; \
	else grep FAIL $(MOVED_PIN_DIR)/moved_pin.txt; echo "check-floorplan failed on the moved pin, as it must"; fi

.PHONY: FORCE lane-views views pictures ci-flow check-floorplan check-floorplan-bad
