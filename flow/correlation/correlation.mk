# FLOW AGAINST SIGN-OFF
# Parasitics and slack of each flow stage beside sign-off's, on a build that
# sign-off has judged. The build is only read: its files are not targets here,
# so that no stage of it is rebuilt, and a missing one stops the run.
CORRELATION_OUT ?= $(BUILD)/correlation
CORRELATION_WORK ?= $(CORRELATION_OUT)/work
CORRELATION_THREADS ?= 4
CORRELATION_COUNT ?= 100
# The layout that each table names
CORRELATION_LABEL ?= $(BUILD)
CORRELATION_LEVELS := pse_lane pse_top
CORRELATION_CORNERS := SS FF
CORRELATION_STAGES := 6_repair 7_clock 8_groute final final_signoff_spef
CORRELATION_STA ?= openroad -threads $(CORRELATION_THREADS)

correlation_signoff_spef = $(BUILD)/signoff/$(1)/parasitics/$(2).spef

# $(call correlation_stage_parasitics,LEVEL,STAGE,CORNER). The last stage times
# the flow's final database on sign-off's SPEF, so that the two timers are
# compared on the same wires.
correlation_stage_parasitics = $(strip $(if $(filter 6_repair 7_clock,$(2)),placement,\
  $(if $(filter 8_groute,$(2)),global_routing,\
  $(if $(filter final,$(2)),$(abspath $(BUILD))/$(1)/spef/final.spef,$(abspath $(call correlation_signoff_spef,$(1),$(3)))))))
correlation_stage_db = $(if $(filter final_signoff_spef,$(1)),final,$(1))

# The kit's clock gates with the condition of their clock arc removed, as
# sign-off times them
CORRELATION_LIB_DIR := $(CORRELATION_WORK)/lib

$(CORRELATION_LIB_DIR)/asap7sc7p5t_SEQ_%.lib: $(KIT)/lib/NLDM/asap7sc7p5t_SEQ_%.lib
	@mkdir -p $(@D)
	@awk '/timing_type : combinational/ { arc = NR } \
	  arc && NR == arc + 1 && /when : "\(ENA\) \+ \(!ENA \* SE\)";/ { sub(/when.*/, ""); removed++ } \
	  { print } END { if (!removed) exit 1 }' $< > $@ || { rm -f $@; echo "no clock gate condition in $<"; exit 1; }

correlation_seq_libs = $(foreach vt,$($(1)_VT),$(CORRELATION_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(2)_nldm_220123.lib)
correlation_libs = $(patsubst $(KIT)/lib/NLDM/asap7sc7p5t_SEQ_%,$(CORRELATION_LIB_DIR)/asap7sc7p5t_SEQ_%,\
  $(patsubst %/pse_lane_SS.lib,%/pse_lane_$(2).lib,$(call level_libs,$(1),$(2))))
correlation_lefs = $(KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$($(1)_VT),$(KIT)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) $($(1)_MACRO_LEFS)

# $(call correlation_inputs,FILES): stop on the first input that the build lacks
correlation_inputs = for file in $(1); do test -f $$$$file || { echo "$$$$file is missing: make correlation reads a routed build that sign-off has judged"; exit 1; }; done

# SIGN-OFF'S VIEW
# OpenROAD on the routed DEF with sign-off's SPEF and libraries
define correlation_signoff
$(CORRELATION_WORK)/signoff/$(1)_$(2)/endpoints.tsv: flow/correlation/signoff_view.tcl \
    constraints/$(1)/func.sdc $(call correlation_seq_libs,$(1),$(2))
	@mkdir -p $$(@D)
	@$(call correlation_inputs,$(BUILD)/$(1)/final.def $(call correlation_signoff_spef,$(1),$(2)) $(call correlation_libs,$(1),$(2)))
	@CORRELATION_LEVEL=$(1) CORRELATION_CORNER=$(2) CORRELATION_RUN=$$(@D) CORRELATION_COUNT=$(CORRELATION_COUNT) \
	  CORRELATION_THREADS=$(CORRELATION_THREADS) CORRELATION_DEF=$(BUILD)/$(1)/final.def \
	  CORRELATION_SPEF=$(call correlation_signoff_spef,$(1),$(2)) CORRELATION_SDC=constraints/$(1)/func.sdc \
	  CORRELATION_LIBS="$(call correlation_libs,$(1),$(2))" CORRELATION_LEFS="$(call correlation_lefs,$(1))" \
	  $(CORRELATION_STA) -no_init -no_splash -exit flow/correlation/signoff_view.tcl > $$(@D)/run.log 2>&1 \
	  || { tail -20 $$(@D)/run.log; exit 1; }
	@echo "$(1) $(2) sign-off view: $$$$(tail -1 $$(@D)/run.log)"
endef

# FLOW STAGES
# The layout tool on the stage's database, with its estimate or the flow's
# extraction, at the endpoints of sign-off's view of the same corner
define correlation_stage
$(CORRELATION_WORK)/stage/$(1)_$(2)_$(3)/endpoints.tsv: $(CORRELATION_WORK)/signoff/$(1)_$(3)/endpoints.tsv \
    flow/correlation/stage.tcl $(FLOW_LIB)/common.tcl $(PNR_HOOKS) constraints/$(1)/func.sdc
	@mkdir -p $$(@D)
	@$(call correlation_inputs,$(BUILD)/$(1)/$(call correlation_stage_db,$(2)).odb $(filter /%,$(call correlation_stage_parasitics,$(1),$(2),$(3))))
	@CORRELATION_STAGE=$(call correlation_stage_db,$(2)) CORRELATION_CORNER=$(3) CORRELATION_RUN=$$(@D) \
	  CORRELATION_PARASITICS=$(call correlation_stage_parasitics,$(1),$(2),$(3)) \
	  CORRELATION_ENDPOINTS=$$< FLOW_BUILD=$(abspath $(BUILD)) FLOW_THREADS=$(CORRELATION_THREADS) \
	  $(call pnr_step,$(1),flow/correlation/stage.tcl,$$(@D)/run.log) \
	  || { tail -20 $$(@D)/run.log; exit 1; }
	@echo "$(1) $(2) $(3): $$$$(tail -1 $$(@D)/run.log)"
endef

CORRELATION_RUNS :=
$(foreach level,$(CORRELATION_LEVELS),$(foreach corner,$(CORRELATION_CORNERS),\
  $(eval $(call correlation_signoff,$(level),$(corner))) \
  $(foreach stage,$(CORRELATION_STAGES),\
    $(eval $(call correlation_stage,$(level),$(stage),$(corner))) \
    $(eval CORRELATION_RUNS += $(CORRELATION_WORK)/stage/$(level)_$(stage)_$(corner)/endpoints.tsv))))

# TABLES
correlation: $(CORRELATION_RUNS) flow/correlation/tables.py
	python3 flow/correlation/tables.py --build $(BUILD) --work $(CORRELATION_WORK) --out $(CORRELATION_OUT) \
	  --levels "$(CORRELATION_LEVELS)" --platform $(KIT) --label "$(CORRELATION_LABEL)"

.PHONY: correlation
