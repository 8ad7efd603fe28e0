# REVISION 2 OF THE LANE
# The lane's revision 2 is an ECO on its routed layout: a netlist edit that
# finds its nets by function, new cells placed beside them with every start
# cell locked, the touched nets routed again, the flow's routed repair confined
# to the new cells, then fill, extraction, reports, GDS and views, each written
# as the flow's final stage writes them. The top is laid out from revision 2's
# sources (flow/flow.mk).
ECO_LEVELS := pse_lane_eco

pse_lane_eco_BASE := pse_lane
pse_lane_eco_TOP := pse_lane
pse_lane_eco_SDC := $(pse_lane_SDC)
pse_lane_eco_SHIFT_SDC := $(pse_lane_SHIFT_SDC)
pse_lane_eco_SOURCES := $(ECO_SOURCE_DIR)/rtl/pse_lane.sv
pse_lane_eco_VT := $(pse_lane_VT)
pse_lane_eco_MACRO_LIBS := $(pse_lane_MACRO_LIBS)
pse_lane_eco_MACRO_LEFS := $(pse_lane_MACRO_LEFS)
pse_lane_eco_BLACKBOXES :=
pse_lane_eco_MACRO_GDS :=
pse_lane_eco_LOGIC := field_decode record_select


# The edit reads the start's netlist and, for the Liberty functions of its
# cells, the slow corner's libraries
ECO_EDIT_LIBS := $(filter-out %fakeram_256x64.lib %fakeram_256x128.lib,$(call level_libs,pse_lane,SS))
ECO_EDIT_SCRIPTS := flow/eco/netlist.py
pse_lane_eco_EDIT_ARGS = --decode $(BUILD)/eco_logic/field_decode.v --select $(BUILD)/eco_logic/record_select.v \
  --chains $(BUILD)/pse_lane/reports/5_scan_chains.rpt --chain-report $(BUILD)/pse_lane_eco/reports/eco_scan_chains.rpt

# ECO LOGIC
# Each block of new logic, mapped to the kit's cells by synthesis
$(BUILD)/eco_logic/%.hash: flow/eco/%.v $(ECO_LOGIC_SCRIPT) $(TOOL_VERSIONS) FORCE
	$(call content_hash,$(filter-out FORCE,$^))

$(BUILD)/eco_logic/%.v: $(BUILD)/eco_logic/%.hash
	$(call synthesize_logic,eco_$*,$@,flow/eco/$*.v) > $(BUILD)/eco_logic/$*.log 2>&1 || { tail -20 $(BUILD)/eco_logic/$*.log; exit 1; }

.PRECIOUS: $(BUILD)/eco_logic/%.v $(BUILD)/eco_logic/%.hash

define eco_rules
# Revision 2's own synthesis, the netlist that the equivalence proof of its
# layout and sign-off's equiv check compare against
$(BUILD)/$(1)/1_synth.hash: $(ECO_SOURCES_READY) $($(1)_SDC) $(SYNTH_SCRIPTS) $(TOOL_VERSIONS) $($(1)_MACRO_LIBS) $($(1)_MACRO_LEFS) FORCE
	$$(call content_hash,$$(filter-out FORCE,$$^))

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.hash
	@mkdir -p $(BUILD)/$(1)/logs; start=$$$$(date +%s); \
	if ! $$(call synthesize,$(1)); then tail -25 $(BUILD)/$(1)/synth/synth.log; exit 1; fi; \
	echo "$(1) 1_synth $$$$(($$$$(date +%s) - start)) s" | tee -a $(BUILD)/$(1)/logs/times.txt
	cp $(BUILD)/$(1)/synth/netlist.v $$@

# START
# The ECO applies to release 1.2's layout alone: the start's final DEF must be
# the one that release 1.2 built, byte for byte (flow/eco/start.sha256)
$(BUILD)/$(1)/start.pass: $(BUILD)/$($(1)_BASE)/final.def flow/eco/start.sha256
	@mkdir -p $(BUILD)/$(1)
	@grep ' $($(1)_BASE)/final.def$$$$' flow/eco/start.sha256 | (cd $(BUILD) && sha256sum --check --strict) \
	  || { echo "$(BUILD)/$($(1)_BASE)/final.def is not release 1.2's start"; exit 1; }
	touch $$@

# NETLIST EDIT
$(BUILD)/$(1)/eco_edit.hash: $(BUILD)/$(1)/start.pass $(BUILD)/$($(1)_BASE)/final.v $(BUILD)/$($(1)_BASE)/reports/5_scan_chains.rpt \
    flow/eco/$(1:_eco=)_edit.py $(ECO_EDIT_SCRIPTS) $(foreach logic,$($(1)_LOGIC),$(BUILD)/eco_logic/$(logic).v) FORCE
	$$(call content_hash,$$(filter-out FORCE,$$^))

$(BUILD)/$(1)/eco_edit.tcl: $(BUILD)/$(1)/eco_edit.hash
	@mkdir -p $(BUILD)/$(1)/reports $(BUILD)/$(1)/logs
	python3 flow/eco/$(1:_eco=)_edit.py --netlist $(BUILD)/$($(1)_BASE)/final.v --libs $(ECO_EDIT_LIBS) \
	  $$($(1)_EDIT_ARGS) --tcl $$@ --report $(BUILD)/$(1)/reports/12_eco_edit_found.rpt \
	  > $(BUILD)/$(1)/logs/12_eco_edit.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/12_eco_edit.log; exit 1; }

# EDIT, PLACEMENT AND ROUTING
$(BUILD)/$(1)/9_route.hash: $(BUILD)/$(1)/eco_edit.tcl $(BUILD)/$($(1)_BASE)/final.odb $(COMMON_SCRIPTS) \
    $(FLOW_LIB)/eco_route.tcl flow/$(1)/setup.tcl flow/$($(1)_BASE)/setup.tcl $($(1)_SDC) $($(1)_BUDGETS) \
    $($(1)_FAST_LIBS) $($(1)_MACRO_LEFS) FORCE
	$$(call content_hash,$$(filter-out FORCE,$$^))

$(BUILD)/$(1)/9_route.odb: $(BUILD)/$(1)/9_route.hash
	$$(call run_stage,$(1),eco_route,12_eco)

$(BUILD)/$(1)/9_route.def: $(BUILD)/$(1)/9_route.odb ;

# REPAIR
# The flow's own routed repair, which the edit's marks confine to new cells
# and touched nets
$(BUILD)/$(1)/10_route_repair.hash: $(BUILD)/$(1)/9_route.odb $(COMMON_SCRIPTS) $(FLOW_LIB)/extract.tcl \
    $(FLOW_LIB)/route_repair.tcl flow/$(1)/setup.tcl $($(1)_SDC) $($(1)_SHIFT_SDC) $($(1)_BUDGETS) $($(1)_FAST_LIBS) \
    $($(1)_MACRO_LEFS) FORCE
	$$(call content_hash,$$(filter-out FORCE,$$^))

$(BUILD)/$(1)/10_route_repair.odb: $(BUILD)/$(1)/10_route_repair.hash
	$$(call run_extract,$(1),9_route.def,9_route.spef,12_extract)
	$$(call run_stage,$(1),route_repair,13_route_repair)

# FINAL
$(BUILD)/$(1)/final.hash: $(BUILD)/$(1)/10_route_repair.odb $(COMMON_SCRIPTS) $(FLOW_LIB)/eco_final.tcl \
    $(FLOW_LIB)/extract.tcl $(FLOW_LIB)/final_report.tcl $(FLOW_LIB)/final_report_signoff.tcl flow/$(1)/setup.tcl \
    $($(1)_SDC) $($(1)_BUDGETS) $($(1)_FAST_LIBS) $($(1)_MACRO_LEFS) FORCE
	$$(call content_hash,$$(filter-out FORCE,$$^))

$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/final.hash
	$$(call run_stage,$(1),eco_final,14_eco_final)
	@mkdir -p $(BUILD)/$(1)/spef
	$$(call run_extract,$(1),final.def,spef/final.spef,14_extract)
	$$(call run_stage,$(1),final_report,11_final_report)
	$$(call run_stage,$(1),final_report_signoff,11_final_report_signoff)

$(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v $(BUILD)/$(1)/spef/final.spef: $(BUILD)/$(1)/final.odb ;

# GDS
$(BUILD)/$(1)/gds.hash: $(BUILD)/$(1)/final.def $(FLOW_LIB)/gds.py $($(1)_MACRO_LEFS) $($(1)_MACRO_GDS) FORCE
	$$(call content_hash,$$(filter-out FORCE,$$^))

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/gds.hash
	@mkdir -p $(BUILD)/$(1)/logs
	$(KLAYOUT) -zz -r $(FLOW_LIB)/gds.py -rd design=$(BUILD)/$(1)/final.def -rd out=$$@ \
	  -rd lefs="$(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,$($(1)_VT),$(KIT)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) $($(1)_MACRO_LEFS)" \
	  -rd gds="$(foreach vt,$($(1)_VT),$(KIT)/gds/asap7sc7p5t_28_$(subst VT,,$(vt))_220121a.gds) $($(1)_MACRO_GDS)" \
	  > $(BUILD)/$(1)/logs/gds.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/gds.log; exit 1; }

eco-$(1): $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/1_synth.v
signoff-$(1): $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/1_synth.v
	$$(call signoff_run,$(1))

.PHONY: eco-$(1) signoff-$(1)
endef

$(foreach level,$(ECO_LEVELS),$(eval $(call eco_rules,$(level))))

# LANE VIEWS OF REVISION 2
$(BUILD)/pse_lane_eco/views.hash: $(BUILD)/pse_lane_eco/final.odb $(BUILD)/pse_lane_eco/spef/final.spef $(COMMON_SCRIPTS) \
    $(FLOW_LIB)/views.tcl flow/pse_lane_eco/setup.tcl flow/pse_lane/setup.tcl $(pse_lane_SDC) FORCE
	$(call content_hash,$(filter-out FORCE,$^))

define lane_eco_view
$(LANE_ECO_VIEWS)/pse_lane_$(1).lib: private export VIEW_CORNER = $(1)
$(LANE_ECO_VIEWS)/pse_lane_$(1).lib: private export TIMING_VIEW = 1
$(LANE_ECO_VIEWS)/pse_lane_$(1).lib: $(BUILD)/pse_lane_eco/views.hash
	$$(call run_stage,pse_lane_eco,views,views_$(1))
endef

$(foreach corner,SS TT FF,$(eval $(call lane_eco_view,$(corner))))

$(LANE_ECO_VIEWS)/pse_lane.lef: $(LANE_ECO_VIEWS)/pse_lane_SS.lib ;

lane-eco-views: $(LANE_ECO_VIEWS)/pse_lane.lef $(LANE_ECO_VIEWS)/pse_lane_TT.lib $(LANE_ECO_VIEWS)/pse_lane_FF.lib

# SIGN-OFF
SIGNOFF_CORES_pse_lane_eco := 8
SIGNOFF_VARS_pse_lane_eco = -D out=$(BUILD)/pse_lane_eco -D base=$(BUILD)/pse_lane

eco: eco-pse_lane_eco lane-eco-views

# The ECO'd lane and the top laid out on it, each signed off whatever the
# other's verdict. The top's sign-off reads the lane's views and GDS.
signoff-levels: eco gds-pse_top
	@$(MAKE) signoff-pse_lane_eco; lane=$$?; $(MAKE) signoff-pse_top; top=$$?; \
	  test $$lane -eq 0 && test $$top -eq 0

.PHONY: eco lane-eco-views signoff-levels

$(foreach level,$(ECO_LEVELS),$(eval $(call eco_equivalence,$(level))))

# PICTURE
# The lane's revision 2 with its new cells marked, under 200 KB
ECO_MARKS := eco_cell_.* .*result_a_q.* .*result_b_q.*

runs/pse_lane_eco.png: $(BUILD)/pse_lane_eco/final.gds $(FLOW_LIB)/picture_eco.py
	$(KLAYOUT) -zz -r $(FLOW_LIB)/picture_eco.py -rd def_file=$(BUILD)/pse_lane_eco/final.def \
	  -rd gds=$(BUILD)/pse_lane_eco/final.gds -rd out=$@ -rd width_px=700 -rd height_px=970 -rd marks="$(ECO_MARKS)" \
	  -rd lefs="$(foreach vt,$(pse_lane_VT),$(KIT)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) $(pse_lane_MACRO_LEFS)" \
	  > $(BUILD)/pse_lane_eco/logs/picture.log 2>&1

$(BUILD)/pse_lane_eco/spef/pse_lane_%.spef: $(LANE_ECO_VIEWS)/pse_lane_%.lib ;
