# TOOLS
SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
SIM_TOOL ?= poppy
EQ_TOOL ?= eqcheck

TOOLS_DIR := tools
BUILD ?= build
FLOW_THREADS ?= 4
export FLOW_THREADS
export FLOW_HOOKS := $(CURDIR)/$(TOOLS_DIR)/hooks/pnr.tcl

# LAYOUT STEPS
# $(call pnr_step,LEVEL,SCRIPT,LOG)
pnr_step = LEVEL=$(1) $(PNR_TOOL) -no_init -no_splash -exit $(2) > $(3) 2>&1

# SYNTHESIS
# $(call synthesize,LEVEL): the level's variables from flow/flow.mk
# (LEVEL_TOP, _SDC, _SOURCES, _VT, _MACRO_LIBS, _MACRO_LEFS, _BLACKBOXES)
synthesize = (rm -rf $(BUILD)/$(1)/synth && mkdir -p $(BUILD)/$(1)/synth && \
  SYNTH_VT="$($(1)_VT)" SYNTH_MACRO_LIBS="$($(1)_MACRO_LIBS)" SYNTH_MACRO_LEFS="$($(1)_MACRO_LEFS)" \
  SYNTH_BLACKBOXES="$($(1)_BLACKBOXES)" SYNTH_THREADS=$(FLOW_THREADS) \
  $(SYNTH_TOOL) $(TOOLS_DIR)/synth.tcl $($(1)_TOP) $(BUILD)/$(1)/synth $($(1)_SDC) $($(1)_SOURCES) \
  > $(BUILD)/$(1)/synth/synth.log 2>&1)

SYNTH_SCRIPTS := $(TOOLS_DIR)/synth.tcl
PNR_HOOKS := $(TOOLS_DIR)/hooks/pnr.tcl

# EQUIVALENCE
# The netlist at the end of the placement flow against the RTL. Scan shift is
# held off, and the scan outputs, which the RTL ties low, leave both sides.
EQ_DIR = $(abspath $(BUILD))/$(1)/equivalence
eq_libs = $(foreach lib,$(call level_libs,$(1),SS),--lib $(abspath $(lib)))

$(BUILD)/%/equivalence/ref.v: $(BUILD)/%/1_synth.v
	@mkdir -p $(dir $@)
	$(SYNTH_TOOL) ref --top $($*_TOP) $(call eq_libs,$*) --remove-port scan_out \
	  -o $@ $(foreach box,$($*_BLACKBOXES),--blackbox $(box)) $($*_SOURCES) -y $(patsubst %/,%,$(dir $($*_SOURCES))) \
	  > $(dir $@)ref.log 2>&1

# The lane's job took 26 s at most beside one busy loop per core, and 222 s
# there without its hints. The limit is about four times the slower figure.
EQ_WALL ?= 900

$(BUILD)/%/equivalence/pass: $(BUILD)/%/equivalence/ref.v $(BUILD)/%/5_stitch.odb
	python3 $(TOOLS_DIR)/eqcheck/prepare.py --job $(call EQ_DIR,$*)/job --top $($*_TOP) \
	  --ref $< --netlist $(BUILD)/$*/5_stitch.v --stages $(BUILD)/$*/synth/stages \
	  $(call eq_libs,$*) --clock clk --const scan_en=0 --remove-port scan_out \
	  --threads $(FLOW_THREADS) --wall $(EQ_WALL)
	cd $(call EQ_DIR,$*)/job && $(EQ_TOOL) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -3 run.log; test $$status -eq 0
	touch $@

.PRECIOUS: $(BUILD)/%/equivalence/ref.v

FORCE:

# VERSIONS
# Every stage counts the versions among its inputs: the file changes only
# when a tool does.
TOOL_VERSIONS := $(BUILD)/tool_versions.txt

$(TOOL_VERSIONS): FORCE
	@mkdir -p $(dir $@)
	@{ $(SYNTH_TOOL) --version; $(PNR_TOOL) -version; $(SIM_TOOL) --version; $(EQ_TOOL) --version; } > $@.new 2>&1
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

tool-versions: $(TOOL_VERSIONS)
	@cat $(TOOL_VERSIONS)

.PHONY: tool-versions

# SIMULATION
# $(call sim_run,FILE_LIST,TOP,SEED,PLUSARGS): one four-state run, from X
sim_run = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3) $(4)
# The same from a random two-state start, as the bench's runs want
sim_random_run = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3) --two-state=random:$(3) $(4)
# A netlist with the kit's cell models, without their timing blocks
sim_netlist_run = $(SIM_TOOL) sim -nospecify -f $(1) --top $(2) --seed $(3) $(4)

# ECO LOGIC
# $(call synthesize_logic,MODULE,NETLIST,SOURCE): a small block of new logic
# for a netlist edit, mapped for area to the layout's cells
ECO_LOGIC_SCRIPT := $(TOOLS_DIR)/eco_logic.tcl
synthesize_logic = mkdir -p $(dir $(2)) && $(SYNTH_TOOL) $(ECO_LOGIC_SCRIPT) $(1) $(abspath $(2)) $(3)

# EQUIVALENCE OF REVISION 2
# Each ECO'd layout's netlist against revision 2's RTL, with the hints of
# revision 2's own synthesis
define eco_equivalence
$(BUILD)/$(1)/equivalence/ref.v: $(BUILD)/$(1)/1_synth.v
	@mkdir -p $$(dir $$@)
	$(SYNTH_TOOL) ref --top $($(1)_TOP) $(foreach lib,$(call level_libs,$(1),SS),--lib $(abspath $(lib))) --remove-port scan_out \
	  -o $$@ $(foreach box,$($(1)_BLACKBOXES),--blackbox $(box)) $($(1)_SOURCES) -y $(ECO_SOURCE_DIR)/rtl \
	  > $$(dir $$@)ref.log 2>&1

$(BUILD)/$(1)/equivalence/pass: $(BUILD)/$(1)/equivalence/ref.v $(BUILD)/$(1)/final.v
	python3 $(TOOLS_DIR)/eqcheck/prepare.py --job $$(call EQ_DIR,$(1))/job --top $($(1)_TOP) \
	  --ref $$< --netlist $(BUILD)/$(1)/final.v --stages $(BUILD)/$(1)/synth/stages \
	  $(foreach lib,$(call level_libs,$(1),SS),--lib $(abspath $(lib))) --clock clk --const scan_en=0 --remove-port scan_out \
	  --threads $(FLOW_THREADS) --wall $(EQ_WALL)
	cd $$(call EQ_DIR,$(1))/job && $(EQ_TOOL) --config job.yaml > run.log 2>&1; \
	  status=$$$$?; tail -3 run.log; test $$$$status -eq 0
	touch $$@

equivalence-$(1): $(BUILD)/$(1)/equivalence/pass
.PHONY: equivalence-$(1)
endef

# The lane's ECO netlist with entry 0's field A and field B flops trading
# their data nets must fail the proof
ECO_EQ_BAD := $(BUILD)/pse_lane_eco/equivalence_bad
ECO_EQ_SWAP := '\u_result_packer.g_entry[0].result_a_q$$_DFF_P_' '\u_result_packer.g_entry[0].result_b_q$$_DFF_P_'

equivalence-eco-bad: $(BUILD)/pse_lane_eco/equivalence/ref.v $(BUILD)/pse_lane_eco/final.v
	@rm -rf $(ECO_EQ_BAD) && mkdir -p $(ECO_EQ_BAD)
	python3 flow/eco/swap_data.py $(BUILD)/pse_lane_eco/final.v $(ECO_EQ_SWAP) -o $(ECO_EQ_BAD)/final.v
	python3 $(TOOLS_DIR)/eqcheck/prepare.py --job $(abspath $(ECO_EQ_BAD))/job --top pse_lane \
	  --ref $< --netlist $(ECO_EQ_BAD)/final.v --stages $(BUILD)/pse_lane_eco/synth/stages \
	  $(foreach lib,$(call level_libs,pse_lane_eco,SS),--lib $(abspath $(lib))) --clock clk --const scan_en=0 \
	  --remove-port scan_out --threads $(FLOW_THREADS) --wall $(EQ_WALL)
	@cd $(ECO_EQ_BAD)/job && $(EQ_TOOL) --config job.yaml > run.log 2>&1; status=$$?; tail -1 run.log | cut -c1-200; \
	  if [ $$status -eq 0 ]; then echo "the proof passed a netlist with swapped field results"; exit 1; fi; \
	  echo "the proof failed on the swapped field results, as it must"

.PHONY: equivalence-eco-bad
