# DESIGN CHECKS
# The simulator is called through sim_run and sim_netlist_run, which
# tools/tools.mk defines with the arguments (file list, top, seed, plusargs).

BUILD ?= build
CHECKS_BUILD := $(BUILD)/checks
CHECKS_SEED ?= 1
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODEL_FILES := $(addprefix $(CELL_MODELS)/,asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
MACRO_MODEL_FILES := tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv
CHECKS_RTL_DIR ?= rtl
CHECKS_RTL := $(wildcard $(CHECKS_RTL_DIR)/*.sv)

# The kit's cell models are RVT only, so netlist copies take the RVT names
# of their LVT and SLVT cells, which have the same function
rvt_copy = sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(1) > $(2)

define require_simulator
	@test -n '$(value sim_run)' -a -n '$(value sim_netlist_run)' || \
	  { echo "sim_run and sim_netlist_run are not defined by tools/tools.mk"; exit 1; }
endef

# $(call simulate,KIND,FILE LIST,TOP,LOG,PASS LINE): KIND is rtl or netlist
define simulate
	$(require_simulator)
	@start=$$(date +%s); \
	if $(call $(if $(filter netlist,$(1)),sim_netlist_run,sim_run),$(2),$(3),$(CHECKS_SEED),) > $(4) 2>&1 \
	    && grep -q '$(5)' $(4); then \
	  grep -e '^PASS' -e '^FAIL' $(4); echo "$(4): passed in $$(($$(date +%s) - start)) s"; \
	else \
	  grep -e '^FAIL' -e '^chain' -e 'rror' $(4) | head -20; echo "$(4): FAILED"; exit 1; \
	fi
endef

# $(call expect_failure,LOG,LINE): after a run on a broken copy
define expect_failure
	@if grep -q '$(2)' $(1); then \
	  grep '$(2)' $(1) | head -5; echo "$(1): the check failed on the broken copy, as it must"; \
	else \
	  tail -5 $(1); echo "$(1): the check did not fail for the broken part"; exit 1; \
	fi
endef

# PAGE PATH
# A bounded proof around the real top-level RTL with the SRAMs, the
# configuration, the registers and the lane's readers cut out.
PAGE_PATH_DIR := checks/page_path
PAGE_PATH_FILES := $(addprefix $(PAGE_PATH_DIR)/,page_path.sby sources.f page_path_check.sv merge_select_check.sv)
PAGE_PATH_BUILD := $(CHECKS_BUILD)/page_path

# $(call page_path_copy,DIR,PATCH): the RTL, patched when PATCH is given, and
# the modules listed under cut/ in sources.f reduced to their ports
define page_path_copy
	@rm -rf $(1) && mkdir -p $(1)/cut
	@cp -r $(CHECKS_RTL_DIR) $(1)/rtl
	$(if $(2),patch -s -p1 -d $(1) < $(2))
	@cp $(PAGE_PATH_FILES) $(1)/
	@for module in $$(sed -n 's|^cut/\(.*\)\.sv$$|\1|p' $(1)/sources.f); do \
	  awk '/^module/ {on = 1} on {print} on && /^\);/ {print "endmodule"; exit}' \
	    $(1)/rtl/$$module.sv > $(1)/cut/$$module.sv; \
	done
endef

# $(call page_path_task,DIR,TASK)
define page_path_task
	@start=$$(date +%s); \
	if (cd $(1) && sby -f page_path.sby $(2) > $(2).log 2>&1); then \
	  echo "$(2): passed in $$(($$(date +%s) - start)) s"; \
	else \
	  grep -e 'failed assertion' -e 'nreached' -e 'ERROR' $(1)/$(2).log | head -10; \
	  echo "$(1)/$(2).log: FAILED"; exit 1; \
	fi
endef

check-page-path: $(CHECKS_RTL) $(PAGE_PATH_FILES)
	$(call page_path_copy,$(PAGE_PATH_BUILD)/design)
	$(call page_path_task,$(PAGE_PATH_BUILD)/design,page)
	$(call page_path_task,$(PAGE_PATH_BUILD)/design,page_cover)
	$(call page_path_task,$(PAGE_PATH_BUILD)/design,merge)
	$(call page_path_task,$(PAGE_PATH_BUILD)/design,merge_cover)

# Three more station registers make the page path 8 edges long, and a
# registered merge select reaches the write register a cycle after the grant
check-page-path-bad: $(CHECKS_RTL) $(PAGE_PATH_FILES) checks/bad/station_extra_stages.patch \
    checks/bad/merge_registered_select.patch
	$(call page_path_copy,$(PAGE_PATH_BUILD)/station_extra_stages,checks/bad/station_extra_stages.patch)
	@cd $(PAGE_PATH_BUILD)/station_extra_stages && sby -f page_path.sby page > page.log 2>&1 || true
	$(call expect_failure,$(PAGE_PATH_BUILD)/station_extra_stages/page.log,failed assertion page_path_check)
	$(call page_path_copy,$(PAGE_PATH_BUILD)/merge_registered_select,checks/bad/merge_registered_select.patch)
	@cd $(PAGE_PATH_BUILD)/merge_registered_select && sby -f page_path.sby merge > merge.log 2>&1 || true
	$(call expect_failure,$(PAGE_PATH_BUILD)/merge_registered_select/merge.log,failed assertion merge_select_check)

# RESET TO KNOWN OUTPUTS
# The RTL top with its lanes, then the synthesized top with the lanes from
# their own synthesized netlist.
RESET_X_BENCH := checks/reset_x/reset_x_bench.sv
RESET_X_BUILD := $(CHECKS_BUILD)/reset_x
RESET_X_PASS := ^PASS .* control signals known and low

check-reset-x: check-reset-x-rtl check-reset-x-netlist

check-reset-x-rtl: $(CHECKS_RTL) $(RESET_X_BENCH)
	@rm -rf $(RESET_X_BUILD)/rtl && mkdir -p $(RESET_X_BUILD)/rtl
	@printf '%s\n' $(abspath tb/models/ICGx1_ASAP7_75t_R.sv $(MACRO_MODEL_FILES) $(CHECKS_RTL) $(RESET_X_BENCH)) \
	  > $(RESET_X_BUILD)/rtl/files.f
	$(call simulate,rtl,$(RESET_X_BUILD)/rtl/files.f,reset_x_bench,$(RESET_X_BUILD)/rtl/sim.log,$(RESET_X_PASS))

check-reset-x-netlist: $(TOP_DIR)/1_synth.v $(LANE_DIR)/1_synth.v $(RESET_X_BENCH)
	@rm -rf $(RESET_X_BUILD)/netlist && mkdir -p $(RESET_X_BUILD)/netlist
	@$(call rvt_copy,$(TOP_DIR)/1_synth.v,$(RESET_X_BUILD)/netlist/pse_top.v)
	@$(call rvt_copy,$(LANE_DIR)/1_synth.v,$(RESET_X_BUILD)/netlist/pse_lane.v)
	@printf '%s\n' $(CELL_MODEL_FILES) $(abspath $(MACRO_MODEL_FILES) $(RESET_X_BUILD)/netlist/pse_lane.v \
	  $(RESET_X_BUILD)/netlist/pse_top.v $(RESET_X_BENCH)) > $(RESET_X_BUILD)/netlist/files.f
	$(call simulate,netlist,$(RESET_X_BUILD)/netlist/files.f,reset_x_bench,$(RESET_X_BUILD)/netlist/sim.log,$(RESET_X_PASS))

# The broken copy is made from release 1.2's RTL, which the patch fits
check-reset-x-bad: $(wildcard rtl/*.sv) $(RESET_X_BENCH) checks/bad/regs_rvalid_no_reset.patch
	$(require_simulator)
	@rm -rf $(RESET_X_BUILD)/bad && mkdir -p $(RESET_X_BUILD)/bad
	@cp -r rtl $(RESET_X_BUILD)/bad/rtl
	patch -s -p1 -d $(RESET_X_BUILD)/bad < checks/bad/regs_rvalid_no_reset.patch
	@printf '%s\n' $(abspath tb/models/ICGx1_ASAP7_75t_R.sv $(MACRO_MODEL_FILES) \
	  $(addprefix $(RESET_X_BUILD)/bad/,$(wildcard rtl/*.sv)) $(RESET_X_BENCH)) > $(RESET_X_BUILD)/bad/files.f
	$(call sim_run,$(RESET_X_BUILD)/bad/files.f,reset_x_bench,$(CHECKS_SEED),) \
	  > $(RESET_X_BUILD)/bad/sim.log 2>&1 || true
	$(call expect_failure,$(RESET_X_BUILD)/bad/sim.log,^FAIL s_axi_rvalid: X)

# SCAN SHIFT
# Every chain of each level's stitched netlist, shifted with the lengths and
# inversions traced from the netlist and held against the flow's chain report.
# Each level is read from its folder (flow/flow.mk), and an ECO'd level from
# its final netlist.
SCAN_STAGE ?= 6_repair
SCAN_BENCH := checks/scan/scan_bench.sv
SCAN_TRACE := python3 checks/scan/scan_chains.py
SCAN_BUILD := $(CHECKS_BUILD)/scan
SCAN_PASS := ^all .* chains shift their length
LANE_CHAINS := 4
TOP_CHAINS := 16
pse_lane_SCAN_REPORT = $(LANE_DIR)/$(LANE_CHAIN_REPORT)
pse_top_SCAN_REPORT = $(TOP_DIR)/$(TOP_CHAIN_REPORT)
LANE_SCAN_INPUTS := $(LANE_DIR)/$(SCAN_STAGE).odb $(pse_lane_SCAN_REPORT)
TOP_SCAN_INPUTS := $(TOP_DIR)/$(SCAN_STAGE).odb $(pse_top_SCAN_REPORT)

# $(call scan_copy,DIR,LEVELS): RVT copies of the levels' netlists and their reports
scan_copy_level = $(call rvt_copy,$(call level_dir,$(2))/$(SCAN_STAGE).v,$(1)/$(2).v) && cp $($(2)_SCAN_REPORT) $(1)/$(2)_chains.rpt

define scan_copy
	@rm -rf $(1) && mkdir -p $(1)
	@$(foreach level,$(2),$(call scan_copy_level,$(1),$(level)) &&) true
endef

LANE_TRACE = --netlist $(1)/pse_lane.v --report $(1)/pse_lane_chains.rpt --chains $(LANE_CHAINS)
TOP_TRACE = --netlist $(1)/pse_top.v --report $(1)/pse_top_chains.rpt --chains $(TOP_CHAINS) \
  --block pse_lane --block-netlist $(1)/pse_lane.v --block-report $(1)/pse_lane_chains.rpt \
  --block-chains $(LANE_CHAINS)
TOP_NOT_LAST := --not-last 'u_*reset_sync.stage1_n*'

# $(call scan_files,DIR,NETLISTS)
scan_files = printf '%s\n' +incdir+$(abspath $(1)) $(CELL_MODEL_FILES) $(abspath $(MACRO_MODEL_FILES) \
  $(addprefix $(1)/,$(2)) $(SCAN_BENCH)) > $(1)/files.f

check-scan: check-scan-lane check-scan-top

check-scan-lane: $(LANE_SCAN_INPUTS) $(SCAN_BENCH) checks/scan/scan_chains.py
	$(call scan_copy,$(SCAN_BUILD)/lane,pse_lane)
	$(SCAN_TRACE) include --top pse_lane $(call LANE_TRACE,$(SCAN_BUILD)/lane) -o $(SCAN_BUILD)/lane/scan_lengths.svh
	@$(call scan_files,$(SCAN_BUILD)/lane,pse_lane.v)
	$(call simulate,netlist,$(SCAN_BUILD)/lane/files.f,scan_bench,$(SCAN_BUILD)/lane/sim.log,$(SCAN_PASS))

check-scan-top: $(LANE_SCAN_INPUTS) $(TOP_SCAN_INPUTS) $(SCAN_BENCH) checks/scan/scan_chains.py
	$(call scan_copy,$(SCAN_BUILD)/top,pse_lane pse_top)
	$(SCAN_TRACE) include --top pse_top $(TOP_NOT_LAST) $(call TOP_TRACE,$(SCAN_BUILD)/top) \
	  -o $(SCAN_BUILD)/top/scan_lengths.svh
	@$(call scan_files,$(SCAN_BUILD)/top,pse_lane.v pse_top.v)
	$(call simulate,netlist,$(SCAN_BUILD)/top/files.f,scan_bench,$(SCAN_BUILD)/top/sim.log,$(SCAN_PASS))

# The scan input of the middle flop of chain 1 is left open in a copy of
# each level's netlist, after its lengths were traced
check-scan-bad: $(LANE_SCAN_INPUTS) $(TOP_SCAN_INPUTS) $(SCAN_BENCH) checks/scan/scan_chains.py
	$(require_simulator)
	$(call scan_copy,$(SCAN_BUILD)/lane_bad,pse_lane)
	$(SCAN_TRACE) include --top pse_lane $(call LANE_TRACE,$(SCAN_BUILD)/lane_bad) \
	  -o $(SCAN_BUILD)/lane_bad/scan_lengths.svh
	$(SCAN_TRACE) break --chain 1 $(call LANE_TRACE,$(SCAN_BUILD)/lane_bad) -o $(SCAN_BUILD)/lane_bad/pse_lane.v
	@$(call scan_files,$(SCAN_BUILD)/lane_bad,pse_lane.v)
	$(call sim_netlist_run,$(SCAN_BUILD)/lane_bad/files.f,scan_bench,$(CHECKS_SEED),) \
	  > $(SCAN_BUILD)/lane_bad/sim.log 2>&1 || true
	$(call expect_failure,$(SCAN_BUILD)/lane_bad/sim.log,^FAIL chain 1 )
	$(call scan_copy,$(SCAN_BUILD)/top_bad,pse_lane pse_top)
	$(SCAN_TRACE) include --top pse_top $(TOP_NOT_LAST) $(call TOP_TRACE,$(SCAN_BUILD)/top_bad) \
	  -o $(SCAN_BUILD)/top_bad/scan_lengths.svh
	$(SCAN_TRACE) break --chain 1 $(call TOP_TRACE,$(SCAN_BUILD)/top_bad) -o $(SCAN_BUILD)/top_bad/pse_top.v
	@$(call scan_files,$(SCAN_BUILD)/top_bad,pse_lane.v pse_top.v)
	$(call sim_netlist_run,$(SCAN_BUILD)/top_bad/files.f,scan_bench,$(CHECKS_SEED),) \
	  > $(SCAN_BUILD)/top_bad/sim.log 2>&1 || true
	$(call expect_failure,$(SCAN_BUILD)/top_bad/sim.log,^FAIL chain 1 )

checks: check-page-path check-page-path-bad check-reset-x check-reset-x-bad check-scan check-scan-bad

# REVISION 2
# The checks that read the levels' layouts and netlists, on the ECO'd levels
# with the ECO stage's chain reports, and each with its bad input where it
# has one. The ECO'd levels are routed only, so the flat runs take the routed
# parasitics. Every step runs, and the target fails if any did.
ECO_CHECK_VARS := LANE_DIR=$(BUILD)/pse_lane_eco TOP_DIR=$(BUILD)/pse_top \
  LANE_CHAIN_REPORT=reports/eco_scan_chains.rpt \
  SCAN_STAGE=final PLACED_STAGE=final FLAT_PARASITICS=spef \
  CHECKS_BUILD=$(BUILD)/checks_eco FLAT_BUILD=$(BUILD)/flat_eco FLAT_HANDOFF=$(BUILD)/handoff_eco
ECO_CHECKS := check-scan-lane check-scan-top check-scan-bad check-reset-x-netlist \
  flat-timing flat-timing-bad flat-timing-budget-bad skew skew-bad vt-mix vt-mix-bad view-flat view-flat-bad check-floorplan-pins-bad

checks-eco:
	@status=0; \
	for target in $(ECO_CHECKS); do $(MAKE) $$target $(ECO_CHECK_VARS) || status=1; done; \
	for level in pse_lane pse_top; do \
	  $(MAKE) check-floorplan LEVEL=$$level $(ECO_CHECK_VARS) || status=1; \
	  $(MAKE) check-floorplan-bad LEVEL=$$level $(ECO_CHECK_VARS) || status=1; \
	done; \
	exit $$status

.PHONY: checks checks-eco check-page-path check-page-path-bad check-reset-x check-reset-x-rtl check-reset-x-netlist \
  check-reset-x-bad check-scan check-scan-lane check-scan-top check-scan-bad
