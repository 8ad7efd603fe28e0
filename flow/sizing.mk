# SIZING
# The lane at several cursor counts and the top's units one at a time, each
# synthesized as a level of its own under $(BUILD)/$(SIZING). Synthesis
# flattens the top, so this is how its own cells are shared out by unit.
SIZING ?= sizing
SIZING_DIR := $(BUILD)/$(SIZING)
SIZING_CURSORS ?= 3 4 5
SIZING_LANE_RTL ?= rtl/pse_lane.sv
SIZING_TOP_SYNTH := $(BUILD)/pse_top/synth

# LANE AT OTHER CURSOR COUNTS
# Synthesis overrides no parameter, so each count reads a copy of the RTL in
# which only the default of CURSORS differs.
define sizing_lane
$(SIZING)/lane_cursors$(1)_TOP := pse_lane
$(SIZING)/lane_cursors$(1)_SDC := $(pse_lane_SDC)
$(SIZING)/lane_cursors$(1)_SOURCES := $(SIZING_DIR)/lane_cursors$(1)/rtl/pse_lane.sv
$(SIZING)/lane_cursors$(1)_VT := $(pse_lane_VT)
$(SIZING)/lane_cursors$(1)_MACRO_LIBS := $(pse_lane_MACRO_LIBS)
$(SIZING)/lane_cursors$(1)_MACRO_LEFS := $(pse_lane_MACRO_LEFS)
$(SIZING)/lane_cursors$(1)_BLACKBOXES := $(pse_lane_BLACKBOXES)

$(SIZING_DIR)/lane_cursors$(1)/rtl/pse_lane.sv: $(RTL_SOURCES) $(SIZING_LANE_RTL)
	rm -rf $$(@D) && mkdir -p $$(@D)
	cp $(RTL_SOURCES) $$(@D)/
	sed -E 's/(parameter +int +CURSORS *= *)4\b/\1$(1)/' $(SIZING_LANE_RTL) > $$@
	@grep -Eq 'parameter +int +CURSORS *= *$(1)\b' $$@ || \
	  { echo "$$@: the default of CURSORS did not become $(1)"; rm -f $$@; exit 1; }

$(SIZING_DIR)/lane_cursors$(1)/synth/synth_cells.txt: $(SIZING_DIR)/lane_cursors$(1)/rtl/pse_lane.sv \
    $(pse_lane_SDC) $(SYNTH_SCRIPTS) $(pse_lane_MACRO_LIBS) $(pse_lane_MACRO_LEFS)
	@if ! $$(call synthesize,$(SIZING)/lane_cursors$(1)); then \
	  tail -25 $(SIZING_DIR)/lane_cursors$(1)/synth/synth.log; exit 1; fi
endef

$(foreach count,$(SIZING_CURSORS),$(eval $(call sizing_lane,$(count))))

# TOP'S UNITS
# Each unit is timed against its own clock alone, at the top's period, so
# that no port of the top is needed. The wrappers go with the unit that
# instantiates them.
SIZING_UNITS := ingest ingest_buffer distributor lane_station merge result_buffer \
  regs config counters clock_divider reset_sync
SIZING_UNIT_MACRO_LIBS := $(filter-out %/pse_lane_SS.lib,$(pse_top_MACRO_LIBS))
SIZING_UNIT_MACRO_LEFS := $(filter-out %/pse_lane.lef,$(pse_top_MACRO_LEFS))
unit_clock = $(if $(filter regs,$(1)),axi_clk 2000,clk 1000)

define sizing_unit
$(SIZING)/unit_$(1)_TOP := pse_$(1)
$(SIZING)/unit_$(1)_SDC := $(SIZING_DIR)/unit_$(1)/clock.sdc
$(SIZING)/unit_$(1)_SOURCES := rtl/pse_$(1).sv
$(SIZING)/unit_$(1)_VT := $(pse_top_VT)
$(SIZING)/unit_$(1)_MACRO_LIBS := $(SIZING_UNIT_MACRO_LIBS)
$(SIZING)/unit_$(1)_MACRO_LEFS := $(SIZING_UNIT_MACRO_LEFS)
$(SIZING)/unit_$(1)_BLACKBOXES :=

$(SIZING_DIR)/unit_$(1)/clock.sdc:
	@mkdir -p $$(@D)
	printf '%s\n' \
	  'create_clock -name $(word 1,$(call unit_clock,$(1))) -period $(word 2,$(call unit_clock,$(1))) [get_ports $(word 1,$(call unit_clock,$(1)))]' \
	  'set_clock_uncertainty -setup 30 [all_clocks]' \
	  'set_timing_derate -late 1.05' > $$@

$(SIZING_DIR)/unit_$(1)/synth/synth_cells.txt: $(SIZING_DIR)/unit_$(1)/clock.sdc $(RTL_SOURCES) \
    $(SYNTH_SCRIPTS) $(SIZING_UNIT_MACRO_LIBS) $(SIZING_UNIT_MACRO_LEFS)
	@if ! $$(call synthesize,$(SIZING)/unit_$(1)); then \
	  tail -25 $(SIZING_DIR)/unit_$(1)/synth/synth.log; exit 1; fi
endef

$(foreach unit,$(SIZING_UNITS),$(eval $(call sizing_unit,$(unit))))

# COUNTS
# $(call cell_counts,NAME,CELL REPORT): standard cells, their area, flops and
# SRAMs, with the lane instances of the top left out
cell_counts = awk -v name=$(1) '$$1 ~ /^[0-9]+$$/ && NF == 3 { \
    if ($$3 ~ /^fakeram/) { srams += $$1; next } \
    if ($$3 !~ /_ASAP7_/) next; \
    cells += $$1; area += $$2; if ($$3 ~ /^(DFF|SDF)/) flops += $$1 } \
  END { printf "%-22s %8d %10.1f %7d %6d\n", name, cells, area, flops, srams }' $(2)

SIZING_LANE_REPORTS := $(foreach count,$(SIZING_CURSORS),$(SIZING_DIR)/lane_cursors$(count)/synth/synth_cells.txt)
SIZING_UNIT_REPORTS := $(foreach unit,$(SIZING_UNITS),$(SIZING_DIR)/unit_$(unit)/synth/synth_cells.txt)

# The block holds four lanes and the top's own cells, which come from the
# top's synthesis in the flow (synth-pse_top)
$(SIZING_DIR)/sizing.txt: $(SIZING_LANE_REPORTS) $(SIZING_UNIT_REPORTS) $(SIZING_TOP_SYNTH)/synth_cells.txt
	@{ printf "%-22s %8s %10s %7s %6s\n" level cells area_um2 flops srams; \
	  $(foreach count,$(SIZING_CURSORS),$(call cell_counts,lane_cursors$(count),$(SIZING_DIR)/lane_cursors$(count)/synth/synth_cells.txt);) \
	  $(call cell_counts,top_own,$(SIZING_TOP_SYNTH)/synth_cells.txt); \
	  $(foreach unit,$(SIZING_UNITS),$(call cell_counts,unit_$(unit),$(SIZING_DIR)/unit_$(unit)/synth/synth_cells.txt);) \
	} > $@.rows
	@{ cat $@.rows; echo; \
	  awk '$$1 == "top_own" { top = $$2 } $$1 ~ /^lane_cursors/ { lane[$$1] = $$2 } \
	    END { for (name in lane) printf "block_%-16s %8d\n", substr(name, 6), 4 * lane[name] + top }' $@.rows | sort; \
	} > $@
	@rm $@.rows
	@cat $@

sizing: $(SIZING_DIR)/sizing.txt

.PHONY: sizing
