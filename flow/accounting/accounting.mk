# AREA AND POWER ACCOUNTING
# Cells by kind and stage, hold and design-repair buffers by cause, power by
# kind and threshold flavour, for one routed build and the sign-off run that
# judged it. The build and the sign-off output are only read: a missing file
# stops the run.
ACCOUNTING_NAME ?= $(shell git rev-parse --short HEAD)
ACCOUNTING_OUT ?= runs/accounting/$(ACCOUNTING_NAME)
ACCOUNTING_WORK ?= $(BUILD)/accounting/$(ACCOUNTING_NAME)
# The layout and the sign-off run that the tables name
ACCOUNTING_LABEL ?= $(BUILD)
ACCOUNTING_SIGNOFF_LABEL ?= $(SIGNOFF_OUT)
ACCOUNTING_LEVELS := pse_lane pse_top
ACCOUNTING_STAGES := 1_synth 5_stitch 6_repair 7_clock 8_groute 9_route 10_route_repair final

# Hold timing without the hold buffers, one run a reading, mode and corner:
# the flow's own reading of the functional mode at its two corners, and
# sign-off's reading of both modes at all three. The flow's runs also give the
# worst path through each hold buffer.
ACCOUNTING_HOLD_RUNS := flow_func_SS flow_func_FF \
  $(foreach mode,func shift,$(foreach corner,SS TT FF,signoff_$(mode)_$(corner)))

# $(call accounting_inputs,FILES): stop on the first input that is missing
accounting_inputs = for file in $(1); do test -f $$file || { echo "$$file is missing: make accounting reads a routed build and its sign-off output"; exit 1; }; done

# CLOCK GATE LIBRARIES
# Sign-off times the kit's clock gates without the condition on their clock arc
ACCOUNTING_LIB_DIR := $(ACCOUNTING_WORK)/lib
ACCOUNTING_SEQ_LIBS := $(foreach vt,LVT RVT,$(foreach corner,SS TT FF,$(ACCOUNTING_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

$(ACCOUNTING_LIB_DIR)/asap7sc7p5t_SEQ_%.lib: $(KIT)/lib/NLDM/asap7sc7p5t_SEQ_%.lib
	@mkdir -p $(@D)
	@awk '/timing_type : combinational/ { arc = NR } \
	  arc && NR == arc + 1 && /when : "\(ENA\) \+ \(!ENA \* SE\)";/ { sub(/when.*/, ""); removed++ } \
	  { print } END { if (!removed) exit 1 }' $< > $@ || { rm -f $@; echo "no clock gate condition in $<"; exit 1; }

# DATABASE QUERIES
define accounting_level
$(ACCOUNTING_WORK)/$(1)/cells_%.tsv: flow/accounting/cells.tcl $(FLOW_LIB)/common.tcl
	@mkdir -p $$(@D)
	@$$(call accounting_inputs,$(BUILD)/$(1)/$$(if $$(filter 1_synth,$$*),1_synth.v,$$*.odb))
	@ACCOUNTING_STAGE=$$* ACCOUNTING_OUT=$$@.new $$(call pnr_step,$(1),$$<,$$(@:.tsv=.log)) \
	  || { tail -20 $$(@:.tsv=.log); exit 1; }
	@mv $$@.new $$@
	@tail -1 $$(@:.tsv=.log)

$(ACCOUNTING_WORK)/$(1)/paths/clock_gates.tsv: flow/accounting/paths.tcl $(FLOW_LIB)/common.tcl
	@$$(call accounting_inputs,$(BUILD)/$(1)/final.odb)
	@mkdir -p $$(@D)
	@ACCOUNTING_RUN=$$(@D) $$(call pnr_step,$(1),$$<,$$(@D)/run.log) || { tail -20 $$(@D)/run.log; exit 1; }
	@tail -1 $$(@D)/run.log

$(ACCOUNTING_WORK)/$(1)/design/design_roots.tsv: flow/accounting/design.tcl $(FLOW_LIB)/common.tcl $(PNR_HOOKS)
	@$$(call accounting_inputs,$(BUILD)/$(1)/final.odb)
	@mkdir -p $$(@D)
	@ACCOUNTING_CORNER=SS ACCOUNTING_RUN=$$(@D) $$(call pnr_step,$(1),$$<,$$(@D)/run.log) \
	  || { tail -20 $$(@D)/run.log; exit 1; }
	@tail -1 $$(@D)/run.log

$(ACCOUNTING_WORK)/$(1)/hold_%/summary.tsv: flow/accounting/hold.tcl $(FLOW_LIB)/common.tcl $(PNR_HOOKS) $(ACCOUNTING_SEQ_LIBS)
	@$$(call accounting_inputs,$(BUILD)/$(1)/final.odb)
	@mkdir -p $$(@D)
	@set -- $$(subst _, ,$$*); \
	  ACCOUNTING_READING=$$$$1 ACCOUNTING_MODE=$$$$2 ACCOUNTING_CORNER=$$$$3 ACCOUNTING_LIB_DIR=$(abspath $(ACCOUNTING_LIB_DIR)) \
	  ACCOUNTING_THROUGH=$$(if $$(filter flow_%,$$*),1,0) ACCOUNTING_RUN=$$(@D) \
	  $$(call pnr_step,$(1),$$<,$$(@D)/run.log) || { tail -20 $$(@D)/run.log; exit 1; }
	@tail -1 $$(@D)/run.log

ACCOUNTING_RUNS += $(foreach stage,$(ACCOUNTING_STAGES),$(ACCOUNTING_WORK)/$(1)/cells_$(stage).tsv) \
  $(ACCOUNTING_WORK)/$(1)/paths/clock_gates.tsv $(ACCOUNTING_WORK)/$(1)/design/design_roots.tsv \
  $(foreach run,$(ACCOUNTING_HOLD_RUNS),$(ACCOUNTING_WORK)/$(1)/hold_$(run)/summary.tsv)
endef

ACCOUNTING_RUNS :=
$(foreach level,$(ACCOUNTING_LEVELS),$(eval $(call accounting_level,$(level))))

accounting-runs: $(ACCOUNTING_RUNS)

# TABLES
accounting: $(ACCOUNTING_RUNS) flow/accounting/tables.py
	@test -n "$(SIGNOFF_OUT)" || { echo "SIGNOFF_OUT names the sign-off output of the build"; exit 1; }
	@$(call accounting_inputs,$(foreach level,$(ACCOUNTING_LEVELS),$(SIGNOFF_OUT)/$(level)/report.json \
	  $(SIGNOFF_OUT)/$(level)/power/instances.tsv $(SIGNOFF_OUT)/$(level)/activity/activity.tcl))
	python3 flow/accounting/tables.py --work $(ACCOUNTING_WORK) --signoff $(SIGNOFF_OUT) \
	  --out $(ACCOUNTING_OUT) --label "$(ACCOUNTING_LABEL)" --signoff-label "$(ACCOUNTING_SIGNOFF_LABEL)" --stages "$(ACCOUNTING_STAGES)" \
	  --hold-runs "$(ACCOUNTING_HOLD_RUNS)"

# SRAM INPUT HOLD
# The top's SRAM input ends at FF as the repair at global route reads them,
# against the same ends on the final extraction.
$(ACCOUNTING_WORK)/pse_top/sram_hold_%.tsv: flow/accounting/sram_hold.tcl $(FLOW_LIB)/common.tcl $(PNR_HOOKS)
	@$(call accounting_inputs,$(BUILD)/pse_top/7_clock.odb $(BUILD)/pse_top/final.odb $(BUILD)/pse_top/spef/final.spef)
	@mkdir -p $(@D)
	@ACCOUNTING_READING=$* ACCOUNTING_OUT=$@.new $(call pnr_step,pse_top,$<,$(@:.tsv=.log)) \
	  || { tail -20 $(@:.tsv=.log); exit 1; }
	@mv $@.new $@
	@tail -1 $(@:.tsv=.log)

accounting-sram-hold: $(ACCOUNTING_WORK)/pse_top/sram_hold_groute.tsv $(ACCOUNTING_WORK)/pse_top/sram_hold_final.tsv flow/accounting/sram_hold.py
	@mkdir -p $(ACCOUNTING_OUT)
	python3 flow/accounting/sram_hold.py --groute $(word 1,$^) --final $(word 2,$^) \
	  --label "$(ACCOUNTING_LABEL)" --out $(ACCOUNTING_OUT)/sram_hold.csv

.PHONY: accounting accounting-runs accounting-sram-hold
