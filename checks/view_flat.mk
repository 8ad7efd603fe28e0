# LANE VIEW AGAINST FLAT TIMING
# The top timed on the lane's Liberty view and the flat design timed on the
# lane's SPEF must give every lane port group of every copy the same worst
# slack. The build is only read: its files are no targets here, so that no
# stage of it is rebuilt, and a missing one stops the run.
VIEW_FLAT_OUT ?= $(FLAT_BUILD)/view_flat
VIEW_FLAT_THREADS ?= 4
VIEW_FLAT_STA ?= sta -threads $(VIEW_FLAT_THREADS)
VIEW_FLAT_LIMIT ?= 2
VIEW_FLAT_SETUP_CORNER := SS
VIEW_FLAT_HOLD_CORNER := FF
VIEW_FLAT_CORNERS := $(VIEW_FLAT_SETUP_CORNER) $(VIEW_FLAT_HOLD_CORNER)
VIEW_FLAT_SDC := constraints/pse_top/func.sdc constraints/pse_lane/func.sdc
VIEW_FLAT_SCRIPTS := checks/view_flat.tcl checks/flat_timing.tcl

# The flat timing's routed inputs. Another lane SPEF can be named, with % for
# the corner, to time a hand-off whose SPEF differs from the flow's.
view_flat_netlist = $(FLAT_BUILD)/$(1)/routed.v
view_flat_spef = $(FLAT_BUILD)/$(1)/routed_$(2).spef
VIEW_FLAT_LANE_SPEF ?= $(FLAT_BUILD)/pse_lane/routed_%.spef
view_flat_lane_spef = $(subst %,$(1),$(VIEW_FLAT_LANE_SPEF))

# CLOCK GATE LIBRARIES
# The kit's clock gates without the condition on their clock arc, as sign-off
# reads them
VIEW_FLAT_LIB_DIR := $(VIEW_FLAT_OUT)/lib

$(VIEW_FLAT_LIB_DIR)/asap7sc7p5t_SEQ_%.lib: $(KIT)/lib/NLDM/asap7sc7p5t_SEQ_%.lib
	@mkdir -p $(@D)
	@awk '/timing_type : combinational/ { arc = NR } \
	  arc && NR == arc + 1 && /when : "\(ENA\) \+ \(!ENA \* SE\)";/ { sub(/when.*/, ""); removed++ } \
	  { print } END { if (!removed) exit 1 }' $< > $@ || { rm -f $@; echo "no clock gate condition in $<"; exit 1; }

# $(call view_flat_libs,CORNER,LANE VIEW CORNER)
view_flat_libs = $(patsubst $(KIT)/lib/NLDM/asap7sc7p5t_SEQ_%,$(VIEW_FLAT_LIB_DIR)/asap7sc7p5t_SEQ_%,\
  $(patsubst %/pse_lane_SS.lib,$(LANE_DIR)/views/pse_lane_$(2).lib,$(call level_libs,pse_top,$(1))))
view_flat_own_libs = $(filter $(VIEW_FLAT_LIB_DIR)/%,$(call view_flat_libs,$(1),$(1)))

# INPUTS
# Every build file of a corner's runs, with its size and date, rewritten only
# when one changes. A flat copy older than the file it was copied from fails,
# because the flat run would then time another layout than the view run. Each
# level is read from its folder (flow/flow.mk).
view_flat_inputs = $(call view_flat_netlist,pse_top) $(call view_flat_netlist,pse_lane) \
  $(TOP_DIR)/spef/pse_top_$(1).spef $(call view_flat_spef,pse_top,$(1)) \
  $(call view_flat_lane_spef,$(1)) $(LANE_DIR)/views/pse_lane_$(1).lib
view_flat_copies = $(TOP_DIR)/final.v:$(call view_flat_netlist,pse_top) \
  $(LANE_DIR)/final.v:$(call view_flat_netlist,pse_lane) \
  $(TOP_DIR)/spef/pse_top_$(1).spef:$(call view_flat_spef,pse_top,$(1)) \
  $(if $(filter $(call view_flat_spef,pse_lane,$(1)),$(call view_flat_lane_spef,$(1))),\
    $(LANE_DIR)/spef/pse_lane_$(1).spef:$(call view_flat_spef,pse_lane,$(1)))

define view_flat_inputs_rule
$(VIEW_FLAT_OUT)/inputs_$(1).txt: FORCE
	@mkdir -p $$(@D)
	@for file in $(call view_flat_inputs,$(1)); do \
	  test -f $$$$file || { echo "FAIL $$$$file is missing: view-flat reads a routed build with its views and flat copies"; exit 1; }; done
	@for pair in $(call view_flat_copies,$(1)); do \
	  source=$$$${pair%%:*}; copy=$$$${pair#*:}; \
	  if [ $$$$source -nt $$$$copy ]; then echo "FAIL $$$$copy is older than $$$$source: make flat-timing copies it again"; exit 1; fi; done
	@stat -c '%n %s %y' $(call view_flat_inputs,$(1)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(foreach corner,$(VIEW_FLAT_CORNERS),$(eval $(call view_flat_inputs_rule,$(corner))))

# RUNS
# $(call view_flat_env,CORNER,OUT)
view_flat_env = FLAT_CORNER=$(1) FLAT_OUT=$(2) FLAT_LANES="$(FLAT_LANES)" \
  VIEW_FLAT_HOLD_CORNER=$(VIEW_FLAT_HOLD_CORNER) \
  FLAT_TOP_SDC=constraints/pse_top/func.sdc FLAT_LANE_SDC=constraints/pse_lane/func.sdc \
  FLAT_TOP_NETLIST=$(call view_flat_netlist,pse_top) FLAT_LANE_NETLIST=$(call view_flat_netlist,pse_lane)

# $(call view_flat_run,TASK,ENV,OUT): one timer run, which must leave its report
define view_flat_run
	@mkdir -p $(3)
	@rm -f $(3)/groups.rpt
	@VIEW_FLAT_TASK=$(1) $(2) $(VIEW_FLAT_STA) -no_init -no_splash -exit checks/view_flat.tcl > $(3)/run.log 2>&1 \
	  && test -s $(3)/groups.rpt || { grep -e '^FAIL' -e 'rror' $(3)/run.log | tail -5; echo "$(3): FAILED"; exit 1; }
	@echo "$(3): $$(tail -1 $(3)/run.log)"
endef

# $(call view_flat_runs,CORNER,LANE VIEW CORNER,OUT)
define view_flat_runs
$(3)/view_$(1)/groups.rpt: $(VIEW_FLAT_OUT)/inputs_$(1).txt $(VIEW_FLAT_SCRIPTS) $(VIEW_FLAT_SDC) $(call view_flat_own_libs,$(1))
	$$(call view_flat_run,view,$$(call view_flat_env,$(1),$(3)/view_$(1)) \
	  FLAT_TOP_SPEF=$(TOP_DIR)/spef/pse_top_$(1).spef VIEW_FLAT_LIBS="$(call view_flat_libs,$(1),$(2))",$(3)/view_$(1))
endef

# The flat run takes the view run's reference registers for the top's port
# budgets (view_flat.tcl)
define view_flat_flat_run
$(VIEW_FLAT_OUT)/flat_$(1)/groups.rpt: $(VIEW_FLAT_OUT)/inputs_$(1).txt $(VIEW_FLAT_SCRIPTS) $(VIEW_FLAT_SDC) \
    $(VIEW_FLAT_OUT)/view_$(1)/groups.rpt
	$$(call view_flat_run,flat,$$(call view_flat_env,$(1),$(VIEW_FLAT_OUT)/flat_$(1)) \
	  VIEW_FLAT_REFERENCES=$(VIEW_FLAT_OUT)/view_$(1)/references.txt \
	  FLAT_TOP_SPEF=$(call view_flat_spef,pse_top,$(1)) FLAT_LANE_SPEF=$(call view_flat_lane_spef,$(1)),$(VIEW_FLAT_OUT)/flat_$(1))
endef

$(foreach corner,$(VIEW_FLAT_CORNERS),$(eval $(call view_flat_runs,$(corner),$(corner),$(VIEW_FLAT_OUT))) \
  $(eval $(call view_flat_flat_run,$(corner))))

# COMPARISON
# $(call view_flat_compare,CORNERS,VIEW RUNS,REPORT)
view_flat_compare = VIEW_FLAT_TASK=compare VIEW_FLAT_CORNERS="$(1)" VIEW_FLAT_HOLD_CORNER=$(VIEW_FLAT_HOLD_CORNER) \
  VIEW_FLAT_VIEW_RUNS=$(2) VIEW_FLAT_FLAT_RUNS=$(VIEW_FLAT_OUT) VIEW_FLAT_LIMIT=$(VIEW_FLAT_LIMIT) \
  VIEW_FLAT_REPORT=$(3) FLAT_LANES="$(FLAT_LANES)" tclsh checks/view_flat.tcl

view-flat: $(foreach corner,$(VIEW_FLAT_CORNERS),$(VIEW_FLAT_OUT)/view_$(corner)/groups.rpt $(VIEW_FLAT_OUT)/flat_$(corner)/groups.rpt)
	@$(call view_flat_compare,$(VIEW_FLAT_CORNERS),$(VIEW_FLAT_OUT),$(VIEW_FLAT_OUT)/view_flat.rpt)

# The fast view read at the slow corner, against the flat run of the slow
# corner. The comparison must fail on the slack, not on a missing group.
VIEW_FLAT_BAD := $(VIEW_FLAT_OUT)/bad

$(eval $(call view_flat_runs,$(VIEW_FLAT_SETUP_CORNER),$(VIEW_FLAT_HOLD_CORNER),$(VIEW_FLAT_BAD)))

view-flat-bad: $(VIEW_FLAT_BAD)/view_$(VIEW_FLAT_SETUP_CORNER)/groups.rpt $(VIEW_FLAT_OUT)/flat_$(VIEW_FLAT_SETUP_CORNER)/groups.rpt
	@if $(call view_flat_compare,$(VIEW_FLAT_SETUP_CORNER),$(VIEW_FLAT_BAD),$(VIEW_FLAT_BAD)/view_flat.rpt) \
	    > $(VIEW_FLAT_BAD)/compare.log; then \
	  cat $(VIEW_FLAT_BAD)/compare.log; echo "view-flat passed with the $(VIEW_FLAT_HOLD_CORNER) view at $(VIEW_FLAT_SETUP_CORNER)"; exit 1; \
	elif grep -q -e 'no such group' -e 'no constrained path' -e 'is missing' $(VIEW_FLAT_BAD)/compare.log \
	    || ! grep -q '^FAIL .* apart (' $(VIEW_FLAT_BAD)/compare.log; then \
	  grep FAIL $(VIEW_FLAT_BAD)/compare.log | head; echo "view-flat failed, but not on the slack"; exit 1; \
	else grep -c '^FAIL .* apart (' $(VIEW_FLAT_BAD)/compare.log | xargs printf '%s groups apart, '; \
	  grep '^largest' $(VIEW_FLAT_BAD)/compare.log; \
	  echo "view-flat failed with the $(VIEW_FLAT_HOLD_CORNER) view at $(VIEW_FLAT_SETUP_CORNER), as it must"; fi

.PHONY: view-flat view-flat-bad
