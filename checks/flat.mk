# FLAT DESIGN
BUILD ?= build
FLAT_BUILD ?= $(BUILD)/flat
FLAT_THREADS ?= 4
FLAT_LANES ?= u_lane0 u_lane1 u_lane2 u_lane3
FLAT_CORNERS ?= SS FF
FLAT_MODES ?= func shift
SKEW_LIMIT ?= 100
VT_LIMIT ?= 35

# The timer must keep the hierarchy, because every lane takes its parasitics
# by read_spef -path. The layout tool only reads a placed DEF.
FLAT_STA ?= sta -threads $(FLAT_THREADS)
FLAT_LAYOUT ?= openroad -threads $(FLAT_THREADS)

# INPUTS OF EACH LEVEL
# auto takes the routed netlist and extracted parasitics of a level once its
# netlist is written, and the latest placed DEF with wire estimates until then.
# spef or estimate force one of the two. Each level is read from its folder
# (flow/flow.mk).
FLAT_PARASITICS ?= auto
FLAT_PLACED_STAGES ?= 7_clock 6_repair

flat_routed_netlist = $(call level_dir,$(1))/final.v
flat_routed_spef = $(call level_dir,$(1))/spef/$(1)_$(2).spef
flat_routed_view = $(call level_dir,$(1))/views/$(1)_$(2).lib
flat_placed_def = $(firstword $(wildcard $(foreach stage,$(FLAT_PLACED_STAGES),$(call level_dir,$(1))/$(stage).def)))
flat_routed = $(strip $(if $(filter auto,$(FLAT_PARASITICS)),$(wildcard $(call flat_routed_netlist,$(1))),\
  $(filter spef,$(FLAT_PARASITICS))))

flat_netlist = $(FLAT_BUILD)/$(1)/$(if $(call flat_routed,$(1)),routed,placed).v
flat_spef = $(FLAT_BUILD)/$(1)/$(if $(call flat_routed,$(1)),routed_$(2),placed).spef
flat_source = $(if $(call flat_routed,$(1)),routed netlist and extracted parasitics,\
  $(notdir $(call flat_placed_def,$(1))) with placed-wire estimates)

# Views that a placed top needs to read its DEF
flat_pse_lane_lefs := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
flat_pse_lane_libs :=
flat_pse_top_lefs := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(LANE_DIR)/views/pse_lane.lef
flat_pse_top_libs := $(LANE_DIR)/views/pse_lane_SS.lib

# The timer reads copies, so that the four runs of a target see the same
# layout while the flow writes a new one. Fill, decap and tap cells have no pins and
# no timing, and the routed top holds over a million of them.
define flat_level_rules
$(FLAT_BUILD)/$(1)/routed.v: $(call flat_routed_netlist,$(1))
	@mkdir -p $$(dir $$@)
	grep -v -E '^\s*\S+\s+\S+\s*\(\);\s*$$$$' $$< > $$@
	@echo "$(1) $$< of $$$$(date -r $$< '+%F %T')" > $$(dir $$@)source.txt

$(FLAT_BUILD)/$(1)/placed.v: $(call flat_placed_def,$(1)) checks/flat_timing.tcl
	@mkdir -p $$(dir $$@)
	@FLAT_TASK=estimate FLAT_DEF=$$< FLAT_OUT=$$(dir $$@) FLAT_SDC=constraints/$(1)/func.sdc \
	  FLAT_MACRO_LEFS="$(flat_$(1)_lefs)" FLAT_MACRO_LIBS="$(flat_$(1)_libs)" \
	  $(FLAT_LAYOUT) -no_init -no_splash -exit checks/flat_timing.tcl > $$(dir $$@)placed.log 2>&1 \
	  || { grep -v STA-1212 $$(dir $$@)placed.log | tail -5; exit 1; }
	@tail -1 $$(dir $$@)placed.log
	@echo "$(1) $$< of $$$$(date -r $$< '+%F %T')" > $$(dir $$@)source.txt

$(FLAT_BUILD)/$(1)/placed.spef: $(FLAT_BUILD)/$(1)/placed.v ;
endef

define flat_spef_rule
# Each level's view run of the corner extracts its parasitics, and reruns when
# the routed database changes
$(FLAT_BUILD)/$(1)/routed_$(2).spef: $(if $(call flat_routed,$(1)),$(call flat_routed_view,$(1),$(2)))
	@test -e $(call flat_routed_spef,$(1),$(2)) || { echo "FAIL $(1) parasitics are missing: $(call flat_routed_spef,$(1),$(2))"; exit 1; }
	@mkdir -p $$(dir $$@)
	cp $(call flat_routed_spef,$(1),$(2)) $$@
endef

$(foreach level,pse_lane pse_top,$(eval $(call flat_level_rules,$(level))) \
  $(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_spef_rule,$(level),$(corner)))))

FLAT_INPUTS = $(sort $(foreach level,pse_lane pse_top,$(call flat_netlist,$(level)) \
  $(foreach corner,$(FLAT_CORNERS),$(call flat_spef,$(level),$(corner)))))

# $(call flat_env,MODE,CORNER,TOP SDC,OUT[,LANE SDC])
flat_env = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(4) FLAT_LANES="$(FLAT_LANES)" \
  FLAT_CHECKOUT=$(shell git rev-parse --short HEAD) \
  FLAT_TOP_SDC=$(strip $(3)) FLAT_LANE_SDC=$(or $(strip $(5)),constraints/pse_lane/$(1).sdc) \
  FLAT_TOP_NETLIST=$(call flat_netlist,pse_top) FLAT_LANE_NETLIST=$(call flat_netlist,pse_lane) \
  FLAT_TOP_SPEF=$(call flat_spef,pse_top,$(2)) FLAT_LANE_SPEF=$(call flat_spef,pse_lane,$(2)) \
  FLAT_SOURCE="top $(strip $(call flat_source,pse_top)), lane $(strip $(call flat_source,pse_lane))"

# Inputs and settings of the runs, rewritten only when they change, so that
# a run is repeated when other inputs are chosen
FLAT_SETTINGS := $(FLAT_BUILD)/settings.txt
$(FLAT_SETTINGS): FORCE
	@mkdir -p $(dir $@)
	@echo "inputs $(FLAT_INPUTS) lanes $(FLAT_LANES) skew limit $(SKEW_LIMIT)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# $(call flat_run,SCRIPT,ENV,OUT): one timer run. Its summary is printed and
# its verdict written to OUT/status, so that a failed run leaves the others
# to go on.
define flat_run
	@mkdir -p $(3)
	@rm -f $(3)/status $(3)/*.rpt
	@start=$$(date +%s); \
	if FLAT_TASK=timing $(2) $(FLAT_STA) -no_init -no_splash -exit $(1) > $(3)/run.log 2>&1; \
	then status=passed; else status=FAILED; fi; \
	if [ -s $(3)/summary.rpt ]; then cat $(3)/summary.rpt; else grep -e '^FAIL' -e 'rror' $(3)/run.log | tail -5; fi; \
	echo "$(3): $$status in $$(($$(date +%s) - start)) s"; echo; \
	echo $$status > $(3)/status
endef

# $(call flat_verdict,STATUS FILES,TARGET): fails when a status is missing
# or says anything but passed
flat_verdict = for status in $(1); do \
  grep -qx passed $$status 2>/dev/null || { echo "$(2): FAILED ($$status)"; exit 1; }; done; echo "$(2): passed"

# FLAT TIMING
# Every mode at every corner, with the top's SDC of the mode. A run is
# repeated only when its inputs, scripts or SDC files change, and the runs
# go one after the other.
FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
flat_mode = $(word 1,$(subst _, ,$(1)))
flat_corner = $(word 2,$(subst _, ,$(1)))
flat_top_sdc = constraints/pse_top/$(call flat_mode,$(1)).sdc
FLAT_TIMING_STATUS := $(foreach run,$(FLAT_RUNS),$(FLAT_BUILD)/timing/$(run)/status)

# $(call flat_timing_rule,RUN,STATUS OF THE RUN BEFORE)
define flat_timing_rule
$(FLAT_BUILD)/timing/$(1)/status: $(FLAT_INPUTS) $(FLAT_SETTINGS) checks/flat_timing.tcl $(call flat_top_sdc,$(1)) \
    constraints/pse_lane/$(call flat_mode,$(1)).sdc | $(2)
	$$(call flat_run,checks/flat_timing.tcl,$$(call flat_env,$(call flat_mode,$(1)),$(call flat_corner,$(1)),$(call flat_top_sdc,$(1)),$(FLAT_BUILD)/timing/$(1)),$(FLAT_BUILD)/timing/$(1))
endef

flat_before :=
$(foreach run,$(FLAT_RUNS),$(eval $(call flat_timing_rule,$(run),$(flat_before)))\
  $(eval flat_before := $(FLAT_BUILD)/timing/$(run)/status))

flat-timing: $(FLAT_TIMING_STATUS)
	@for run in $(FLAT_RUNS); do \
	  printf '%-12s %-7s ' $$run $$(cat $(FLAT_BUILD)/timing/$$run/status); \
	  grep '^WNS' $(FLAT_BUILD)/timing/$$run/summary.rpt 2>/dev/null || echo "no figures"; \
	  printf '%-20s ' ''; grep '^budget margin' $(FLAT_BUILD)/timing/$$run/summary.rpt 2>/dev/null \
	    || echo "no budget margins"; done
	@$(call flat_verdict,$(FLAT_TIMING_STATUS),flat-timing)

# The top's functional SDC with the clock period halved, at the slow corner,
# must fail on setup
FLAT_BAD := $(FLAT_BUILD)/bad
flat-timing-bad: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_BAD)
	sed 's/-period 1000 /-period 500 /' constraints/pse_top/func.sdc > $(FLAT_BAD)/func.sdc
	@grep -q -- '-period 500 ' $(FLAT_BAD)/func.sdc || { echo "no clock period to cut"; exit 1; }
	$(call flat_run,checks/flat_timing.tcl,\
	  $(call flat_env,func,SS,$(FLAT_BAD)/func.sdc,$(FLAT_BAD)/timing),$(FLAT_BAD)/timing)
	@if grep -qx FAILED $(FLAT_BAD)/timing/status && grep -q '^FAIL setup: worst slack -' $(FLAT_BAD)/timing/summary.rpt; then \
	  echo "flat-timing failed on the halved period, as it must"; \
	else echo "flat-timing did not fail on setup with the halved period"; exit 1; fi

# A copy of the lane's functional SDC in which the data inputs may change no
# sooner than 500 ps after the clock and the outputs leave the top no time.
# Only the budgets read it, so every copy must fail on both sides and on
# nothing else.
flat-timing-budget-bad: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_BAD)
	sed -e 's/-min 20 \$$data_inputs$$/-min 500 $$data_inputs/' -e 's/-max 600 \$$outputs$$/-max 0 $$outputs/' \
	  constraints/pse_lane/func.sdc > $(FLAT_BAD)/lane_func.sdc
	@grep -q -- '-min 500 $$data_inputs$$' $(FLAT_BAD)/lane_func.sdc && grep -q -- '-max 0 $$outputs$$' $(FLAT_BAD)/lane_func.sdc \
	  || { echo "no input minimum or output budget to change"; exit 1; }
	$(call flat_run,checks/flat_timing.tcl,\
	  $(call flat_env,func,FF,constraints/pse_top/func.sdc,$(FLAT_BAD)/budget,$(FLAT_BAD)/lane_func.sdc),$(FLAT_BAD)/budget)
	@summary=$(FLAT_BAD)/budget/summary.rpt; status=0; \
	grep -qx FAILED $(FLAT_BAD)/budget/status || status=1; \
	for lane in $(FLAT_LANES); do for side in setup hold; do \
	  grep -q "^FAIL budget: $$lane .* $$side margin -" $$summary 2>/dev/null \
	    || { echo "no $$side budget failure for $$lane"; status=1; }; done; done; \
	if grep '^FAIL' $$summary 2>/dev/null | grep -v '^FAIL budget: '; then status=1; fi; \
	if [ $$status = 0 ]; then echo "flat-timing failed on the budgets of every copy, as it must"; \
	else echo "flat-timing did not fail on the budgets alone"; exit 1; fi

# CLOCK SKEW
# Spread of clock arrival over the flops of both levels, functional mode
# $(call flat_skew_run,CORNER,LIMIT,OUT)
flat_skew_run = $(call flat_run,checks/skew.tcl,FLAT_SKEW_LIMIT=$(2) \
  $(call flat_env,func,$(1),constraints/pse_top/func.sdc,$(3)),$(3))

FLAT_SKEW_STATUS := $(foreach corner,$(FLAT_CORNERS),$(FLAT_BUILD)/skew/$(corner)/status)

define flat_skew_rule
$(FLAT_BUILD)/skew/$(1)/status: $(FLAT_INPUTS) $(FLAT_SETTINGS) checks/skew.tcl checks/flat_timing.tcl \
    constraints/pse_top/func.sdc | $(2)
	$$(call flat_skew_run,$(1),$(SKEW_LIMIT),$(FLAT_BUILD)/skew/$(1))
endef

flat_before :=
$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_skew_rule,$(corner),$(flat_before)))\
  $(eval flat_before := $(FLAT_BUILD)/skew/$(corner)/status))

skew: $(FLAT_SKEW_STATUS)
	@for corner in $(FLAT_CORNERS); do \
	  printf '%-4s ' $$corner; tail -1 $(FLAT_BUILD)/skew/$$corner/skew.rpt 2>/dev/null || echo "no report"; done
	@$(call flat_verdict,$(FLAT_SKEW_STATUS),skew)

# A limit of 1 ps, which no tree meets
skew-bad: $(FLAT_INPUTS)
	$(call flat_skew_run,SS,1,$(FLAT_BAD)/skew)
	@if grep -qx FAILED $(FLAT_BAD)/skew/status && grep -q '^FAIL skew .* over the limit' $(FLAT_BAD)/skew/skew.rpt; then \
	  echo "skew failed at a limit of 1 ps, as it must"; \
	else echo "skew did not fail at a limit of 1 ps"; exit 1; fi

# HAND-OFF REPORTS
# Copies of the flat runs' reports and the lane budget table, with an
# overview of their figures. The reports are copied whatever the verdict, and
# the target fails when a run failed.
FLAT_HANDOFF ?= $(BUILD)/handoff
FLAT_REPORTS := summary.rpt figures.rpt worst_paths.rpt setup.rpt hold.rpt lane_paths.rpt \
  boundary_setup.rpt boundary_hold.rpt budgets.rpt lane_budgets.rpt status
FLAT_SETUP_RUN := func_SS
FLAT_HOLD_RUNS := func_SS func_FF
FLAT_TABLE := $(FLAT_BUILD)/timing/lane_budgets.rst

$(FLAT_TABLE): $(foreach run,$(sort $(FLAT_SETUP_RUN) $(FLAT_HOLD_RUNS)),$(FLAT_BUILD)/timing/$(run)/status) \
    checks/flat_timing.tcl
	FLAT_TASK=budget_table FLAT_TABLE=$@ \
	  FLAT_SETUP_RUN=$(FLAT_SETUP_RUN) FLAT_SETUP_BUDGETS=$(FLAT_BUILD)/timing/$(FLAT_SETUP_RUN)/lane_budgets.rpt \
	  FLAT_HOLD_RUNS="$(FLAT_HOLD_RUNS)" \
	  FLAT_HOLD_BUDGETS="$(foreach run,$(FLAT_HOLD_RUNS),$(FLAT_BUILD)/timing/$(run)/lane_budgets.rpt)" \
	  FLAT_LANES="$(FLAT_LANES)" tclsh checks/flat_timing.tcl

handoff-flat: $(FLAT_TIMING_STATUS) $(FLAT_SKEW_STATUS) $(FLAT_TABLE)
	@rm -rf $(FLAT_HANDOFF)/flat
	@for run in $(FLAT_RUNS); do \
	  mkdir -p $(FLAT_HANDOFF)/flat/timing/$$run; \
	  for report in $(FLAT_REPORTS); do \
	    cp $(FLAT_BUILD)/timing/$$run/$$report $(FLAT_HANDOFF)/flat/timing/$$run/ || exit 1; done; done
	@for corner in $(FLAT_CORNERS); do \
	  mkdir -p $(FLAT_HANDOFF)/flat/skew/$$corner; \
	  cp $(FLAT_BUILD)/skew/$$corner/skew.rpt $(FLAT_BUILD)/skew/$$corner/status $(FLAT_HANDOFF)/flat/skew/$$corner/ || exit 1; done
	@cp $(FLAT_TABLE) $(FLAT_HANDOFF)/flat/
	@FLAT_TASK=overview FLAT_OUT=$(FLAT_HANDOFF)/flat FLAT_RUNS="$(FLAT_RUNS)" FLAT_CORNERS="$(FLAT_CORNERS)" \
	  tclsh checks/flat_timing.tcl

# South-edge pins of the routed top, west to east
handoff-pins: $(FLAT_HANDOFF)/pse_top_pins.txt

$(FLAT_HANDOFF)/pse_top_pins.txt: $(TOP_DIR)/final.def flow/handoff/pin_order.py
	@mkdir -p $(dir $@)
	python3 flow/handoff/pin_order.py --def $< --out $@

# The top's floorplan check also reads the hand-off order
check-floorplan: $(if $(filter pse_top,$(LEVEL)),$(FLAT_HANDOFF)/pse_top_pins.txt)

# A copy of the hand-off order with one pin and its east neighbour swapped
SWAPPED_PIN ?= clk
check-floorplan-pins-bad: $(FLAT_HANDOFF)/pse_top_pins.txt $(TOP_DIR)/$(PLACED_STAGE).odb $(LANE_DIR)/views/pse_lane.lef
	@mkdir -p $(FLAT_BAD)
	python3 flow/check_floorplan.py --level pse_top --build $(BUILD) --pin-order $< \
	  --write-swapped-pins $(SWAPPED_PIN) $(FLAT_BAD)/pins_swapped.txt
	@if $(call check_floorplan,pse_top) \
	    --pin-order $(FLAT_BAD)/pins_swapped.txt > $(FLAT_BAD)/pins_swapped.log; then \
	  echo "check-floorplan passed a pin order with $(SWAPPED_PIN) swapped"; exit 1; \
	elif grep '^FAIL .*hand-off pin order' $(FLAT_BAD)/pins_swapped.log; then \
	  echo "check-floorplan failed on the swapped pins, as it must"; \
	else grep FAIL $(FLAT_BAD)/pins_swapped.log; echo "check-floorplan failed, but not on the pin order"; exit 1; fi

# THRESHOLD MIX
# The latest layout of each level under BUILD, or the final DEF of a level
# read from another folder. A later --design of a level replaces an earlier.
vt_mix_designs = $(foreach level,pse_lane pse_top,\
  $(if $(filter-out $(BUILD)/$(level),$(call level_dir,$(level))),--design $(level)=$(call level_dir,$(level))/final.def))
vt_mix = python3 checks/vt_mix.py $(strip --build $(BUILD) $(vt_mix_designs)) --limit $(VT_LIMIT)

vt-mix:
	$(vt_mix) --report $(FLAT_BUILD)/vt_mix.rpt

# A copy of the lane's layout with its commonest cells on their SLVT twins
vt-mix-bad:
	$(vt_mix) --write-slvt-copy pse_lane $(FLAT_BAD)/pse_lane_slvt.def
	@if $(vt_mix) --design pse_lane=$(FLAT_BAD)/pse_lane_slvt.def \
	    > $(FLAT_BAD)/vt_mix.rpt; then \
	  cat $(FLAT_BAD)/vt_mix.rpt; echo "vt-mix passed a lane past the SLVT limit"; exit 1; \
	else grep '^FAIL' $(FLAT_BAD)/vt_mix.rpt; echo "vt-mix failed on the SLVT copy, as it must"; fi

.PHONY: flat-timing flat-timing-bad flat-timing-budget-bad skew skew-bad vt-mix vt-mix-bad handoff-flat handoff-pins \
  check-floorplan-pins-bad
