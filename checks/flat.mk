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
# spef or estimate force one of the two.
FLAT_PARASITICS ?= auto
FLAT_PLACED_STAGES ?= 7_clock 6_repair

flat_routed_netlist = $(BUILD)/$(1)/final.v
flat_routed_spef = $(BUILD)/$(1)/spef/$(1)_$(2).spef
flat_routed_view = $(BUILD)/$(1)/views/$(1)_$(2).lib
flat_placed_def = $(firstword $(wildcard $(foreach stage,$(FLAT_PLACED_STAGES),$(BUILD)/$(1)/$(stage).def)))
flat_routed = $(strip $(if $(filter auto,$(FLAT_PARASITICS)),$(wildcard $(call flat_routed_netlist,$(1))),\
  $(filter spef,$(FLAT_PARASITICS))))

flat_netlist = $(FLAT_BUILD)/$(1)/$(if $(call flat_routed,$(1)),routed,placed).v
flat_spef = $(FLAT_BUILD)/$(1)/$(if $(call flat_routed,$(1)),routed_$(2),placed).spef
flat_source = $(if $(call flat_routed,$(1)),routed netlist and extracted parasitics,\
  $(notdir $(call flat_placed_def,$(1))) with placed-wire estimates)

# Views that a placed top needs to read its DEF
flat_pse_lane_lefs := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
flat_pse_lane_libs :=
flat_pse_top_lefs := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(BUILD)/pse_lane/views/pse_lane.lef
flat_pse_top_libs := $(BUILD)/pse_lane/views/pse_lane_SS.lib

# The timer reads copies, so that the four runs of a target see the same
# layout while the flow writes a new one. Fill, decap and tap cells have no pins and
# no timing, and the routed top holds over a million of them.
define flat_level_rules
$(FLAT_BUILD)/$(1)/routed.v: $(call flat_routed_netlist,$(1))
	@mkdir -p $$(dir $$@)
	grep -v -E '^\s*\S+\s+\S+\s*\(\);\s*$$$$' $$< > $$@

$(FLAT_BUILD)/$(1)/placed.v: $(call flat_placed_def,$(1)) checks/flat_timing.tcl
	@mkdir -p $$(dir $$@)
	@FLAT_TASK=estimate FLAT_DEF=$$< FLAT_OUT=$$(dir $$@) FLAT_SDC=constraints/$(1)/func.sdc \
	  FLAT_MACRO_LEFS="$(flat_$(1)_lefs)" FLAT_MACRO_LIBS="$(flat_$(1)_libs)" \
	  $(FLAT_LAYOUT) -no_init -no_splash -exit checks/flat_timing.tcl > $$(dir $$@)placed.log 2>&1 \
	  || { grep -v STA-1212 $$(dir $$@)placed.log | tail -5; exit 1; }
	@tail -1 $$(dir $$@)placed.log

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

# $(call flat_env,MODE,CORNER,TOP SDC,OUT)
flat_env = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(4) FLAT_LANES="$(FLAT_LANES)" \
  FLAT_TOP_SDC=$(strip $(3)) FLAT_LANE_SDC=constraints/pse_lane/$(1).sdc \
  FLAT_TOP_NETLIST=$(call flat_netlist,pse_top) FLAT_LANE_NETLIST=$(call flat_netlist,pse_lane) \
  FLAT_TOP_SPEF=$(call flat_spef,pse_top,$(2)) FLAT_LANE_SPEF=$(call flat_spef,pse_lane,$(2)) \
  FLAT_SOURCE="top $(strip $(call flat_source,pse_top)), lane $(strip $(call flat_source,pse_lane))"

# $(call flat_run,SCRIPT,ENV,OUT,MARK): one timer run. Its summary is
# printed, and a failure leaves MARK behind so that the other runs still go.
define flat_run
	@mkdir -p $(3)
	@start=$$(date +%s); \
	if FLAT_TASK=timing $(2) $(FLAT_STA) -no_init -no_splash -exit $(1) > $(3)/run.log 2>&1; \
	then status=passed; else status=FAILED; touch $(4); fi; \
	if [ -s $(3)/summary.rpt ]; then cat $(3)/summary.rpt; else grep -e '^FAIL' -e 'rror' $(3)/run.log | tail -5; fi; \
	echo "$(3): $$status in $$(($$(date +%s) - start)) s"; echo
endef

# FLAT TIMING
# Every mode at every corner, with the top's SDC of the mode
FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
flat_mode = $(word 1,$(subst _, ,$(1)))
flat_corner = $(word 2,$(subst _, ,$(1)))
flat_top_sdc = constraints/pse_top/$(call flat_mode,$(1)).sdc

define flat_timing_run
$(call flat_run,checks/flat_timing.tcl,$(call flat_env,$(call flat_mode,$(1)),$(call flat_corner,$(1)),$(call flat_top_sdc,$(1)),$(FLAT_BUILD)/timing/$(1)),$(FLAT_BUILD)/timing/$(1),$(FLAT_BUILD)/timing/failed)

endef

flat-timing: $(FLAT_INPUTS)
	@rm -f $(FLAT_BUILD)/timing/failed
	$(foreach run,$(FLAT_RUNS),$(call flat_timing_run,$(run)))
	@for run in $(FLAT_RUNS); do \
	  printf '%-12s ' $$run; grep '^WNS' $(FLAT_BUILD)/timing/$$run/summary.rpt 2>/dev/null || echo "no figures"; done
	@if [ -e $(FLAT_BUILD)/timing/failed ]; then echo "flat-timing: FAILED"; exit 1; fi
	@echo "flat-timing: passed"

# The top's functional SDC with the clock period halved, at the slow corner,
# must fail on setup
FLAT_BAD := $(FLAT_BUILD)/bad
flat-timing-bad: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_BAD)
	sed 's/-period 1000 /-period 500 /' constraints/pse_top/func.sdc > $(FLAT_BAD)/func.sdc
	@grep -q -- '-period 500 ' $(FLAT_BAD)/func.sdc || { echo "no clock period to cut"; exit 1; }
	@rm -f $(FLAT_BAD)/failed
	$(call flat_run,checks/flat_timing.tcl,\
	  $(call flat_env,func,SS,$(FLAT_BAD)/func.sdc,$(FLAT_BAD)/timing),$(FLAT_BAD)/timing,$(FLAT_BAD)/failed)
	@if [ -e $(FLAT_BAD)/failed ] && grep -q '^FAIL setup: worst slack -' $(FLAT_BAD)/timing/summary.rpt; then \
	  echo "flat-timing failed on the halved period, as it must"; \
	else echo "flat-timing did not fail on setup with the halved period"; exit 1; fi

# CLOCK SKEW
# Spread of clock arrival over the flops of both levels, functional mode
# $(call flat_skew_run,CORNER,LIMIT,OUT,MARK)
flat_skew_run = $(call flat_run,checks/skew.tcl,FLAT_SKEW_LIMIT=$(2) \
  $(call flat_env,func,$(1),constraints/pse_top/func.sdc,$(3)),$(3),$(4))

define flat_skew_corner
$(call flat_skew_run,$(1),$(SKEW_LIMIT),$(FLAT_BUILD)/skew/$(1),$(FLAT_BUILD)/skew/failed)

endef

skew: $(FLAT_INPUTS)
	@rm -f $(FLAT_BUILD)/skew/failed
	$(foreach corner,$(FLAT_CORNERS),$(call flat_skew_corner,$(corner)))
	@if [ -e $(FLAT_BUILD)/skew/failed ]; then echo "skew: FAILED"; exit 1; fi
	@echo "skew: passed"

# A limit of 1 ps, which no tree meets
skew-bad: $(FLAT_INPUTS)
	@rm -f $(FLAT_BAD)/skew_failed
	$(call flat_skew_run,SS,1,$(FLAT_BAD)/skew,$(FLAT_BAD)/skew_failed)
	@if [ -e $(FLAT_BAD)/skew_failed ] && grep -q '^FAIL skew .* over the limit' $(FLAT_BAD)/skew/skew.rpt; then \
	  echo "skew failed at a limit of 1 ps, as it must"; \
	else echo "skew did not fail at a limit of 1 ps"; exit 1; fi

# THRESHOLD MIX
vt-mix:
	python3 checks/vt_mix.py --build $(BUILD) --limit $(VT_LIMIT) --report $(FLAT_BUILD)/vt_mix.rpt

# A copy of the lane's layout with its commonest cells on their SLVT twins
vt-mix-bad:
	python3 checks/vt_mix.py --build $(BUILD) --limit $(VT_LIMIT) --write-slvt-copy pse_lane $(FLAT_BAD)/pse_lane_slvt.def
	@if python3 checks/vt_mix.py --build $(BUILD) --limit $(VT_LIMIT) --design pse_lane=$(FLAT_BAD)/pse_lane_slvt.def \
	    > $(FLAT_BAD)/vt_mix.rpt; then \
	  cat $(FLAT_BAD)/vt_mix.rpt; echo "vt-mix passed a lane past the SLVT limit"; exit 1; \
	else grep '^FAIL' $(FLAT_BAD)/vt_mix.rpt; echo "vt-mix failed on the SLVT copy, as it must"; fi

.PHONY: flat-timing flat-timing-bad skew skew-bad vt-mix vt-mix-bad
