# TESTBENCH
BUILD ?= build
BENCH_DIR := $(BUILD)/bench
BENCH_THREADS ?= 4

bench_json = python3 -c 'import json, sys; print("\n".join(eval(sys.argv[1], {"d": json.load(open("design.json"))})))'
BENCH_SOURCES := $(shell $(bench_json) 'd["files"] + d["bench"]["files"]' 2>/dev/null)
BENCH_INCLUDES := tb/pse_tb_tests.svh $(wildcard tests/cases/*.svh)

VERILATOR_BENCH = verilator --binary --timing -j $(BENCH_THREADS) --x-initial unique --x-assign unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT --top-module pse_tb -I. \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

# A run passes when it exits 0, prints no BENCH FAIL and its last line is BENCH PASS
# $(call bench_verdict,LOG)
bench_verdict = ! grep -q 'BENCH FAIL' $(1) && \
  [ "$$(grep -v -e '^- ' -e '^FIGURE ' -e '^\s*$$' $(1) | tail -n 1)" = "BENCH PASS" ]

# $(call bench_runs,FOLDER,COMMAND), where COMMAND sees $$number and $$plusargs
bench_runs = passed=0; failed=0; number=0; \
  while read -r plusargs; do \
    number=$$((number + 1)); log=$(1)/run.$$number.log; \
    if $(2) > $$log 2>&1 && $(call bench_verdict,$$log); then \
      passed=$$((passed + 1)); echo "pass  $$plusargs"; \
    else \
      failed=$$((failed + 1)); echo "FAIL  $$plusargs ($$log)"; grep -m 1 'BENCH FAIL' $$log || tail -n 3 $$log; \
    fi; \
    grep '^FIGURE ' $$log || true; \
  done < $(BENCH_DIR)/plusargs.txt; \
  echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

$(BENCH_DIR)/plusargs.txt: design.json
	@mkdir -p $(@D)
	$(bench_json) 'd["bench"]["plusargs"]' > $@

$(BENCH_DIR)/sources.f: design.json
	@mkdir -p $(@D)
	$(bench_json) '["+incdir+."] + d["files"] + d["bench"]["files"]' > $@

$(BENCH_DIR)/verilator/bench: $(BENCH_SOURCES) $(BENCH_INCLUDES) design.json
	rm -rf $(@D) && mkdir -p $(@D)
	$(VERILATOR_BENCH) --Mdir $(@D)/obj -o ../bench $(BENCH_SOURCES) > $(@D)/build.log 2>&1 || { tail -n 20 $(@D)/build.log; exit 1; }

bench-verilator: $(BENCH_DIR)/verilator/bench $(BENCH_DIR)/plusargs.txt
	@$(call bench_runs,$(BENCH_DIR)/verilator,$(BENCH_DIR)/verilator/bench $$plusargs +period_ns=1)

# The second simulator's command line is sim_random_run in tools/tools.mk
bench-simulator: $(BENCH_DIR)/sources.f $(BENCH_DIR)/plusargs.txt
	@mkdir -p $(BENCH_DIR)/simulator
	@test -n '$(value sim_random_run)' || { echo "sim_random_run is not defined by tools/tools.mk"; exit 1; }
	@$(call bench_runs,$(BENCH_DIR)/simulator,$(call sim_random_run,$(BENCH_DIR)/sources.f,pse_tb,$$number,$$plusargs +period_ns=1))

bench: bench-verilator bench-simulator

# CURSORS = 3 STUDY
# The lanes at three cursors on the workload of 43-byte tuples. The bench overrides no
# parameter, so a copy of the lane with the other default is built in its place.
CURSORS3_DIR := $(BENCH_DIR)/cursors3

bench-cursors3: $(BENCH_SOURCES) $(BENCH_INCLUDES)
	rm -rf $(CURSORS3_DIR) && mkdir -p $(CURSORS3_DIR)
	sed -E 's/(parameter +int +CURSORS *= *)4\b/\13/' rtl/pse_lane.sv > $(CURSORS3_DIR)/pse_lane.sv
	grep -Eq 'parameter +int +CURSORS *= *3\b' $(CURSORS3_DIR)/pse_lane.sv
	$(VERILATOR_BENCH) --Mdir $(CURSORS3_DIR)/obj -o ../bench \
	  $(patsubst rtl/pse_lane.sv,$(CURSORS3_DIR)/pse_lane.sv,$(BENCH_SOURCES)) > $(CURSORS3_DIR)/build.log 2>&1
	$(CURSORS3_DIR)/bench +test=workload +tuple_bytes=43 +period_ns=1 > $(CURSORS3_DIR)/run.log 2>&1; \
	  status=$$?; grep -e '^FIGURE ' -e 'pages ended in' -e 'BENCH' $(CURSORS3_DIR)/run.log; \
	  [ $$status -eq 0 ] && $(call bench_verdict,$(CURSORS3_DIR)/run.log)

.PHONY: bench bench-verilator bench-simulator bench-cursors3

# MUTANT CATCHES
# Each patch in tests/mutants/ makes one survivor of a review draw in a copy of rtl/, as
# drawn: the seed-4 draws unmarked (top 25 and 105 in cursor 1 of lane 3 alone), the
# seed-5 draws marked s5 (lane 31 in cursor 2 and lane 106 in cursor 1 of every lane, top 92
# in cursor 3 of lane 1 alone and top 106 in cursor 2 of lane 3 alone). The run named
# beside it must fail on a check of the bench with the patch, and pass without it.
MUTANT_DIR := $(BENCH_DIR)/mutants
MUTANT_RUNS := lane-4:boundary lane-26:protocol top-25:replay top-105:replay \
  lane-s5-31:boundary lane-s5-106:commit top-s5-92:protocol top-s5-106:protocol

bench-mutants: $(BENCH_DIR)/sources.f $(BENCH_DIR)/plusargs.txt
	@test -n '$(value sim_random_run)' || { echo "sim_random_run is not defined by tools/tools.mk"; exit 1; }
	@missed=0; \
	for pair in $(MUTANT_RUNS); do \
	  name=$${pair%%:*}; run=$${pair#*:}; dir=$(MUTANT_DIR)/$$name; \
	  plusargs=$$(grep -m 1 -e "^+test=$$run\( \|$$\)" $(BENCH_DIR)/plusargs.txt); \
	  test -n "$$plusargs" || { echo "no run test=$$run in design.json"; exit 1; }; \
	  rm -rf $$dir && mkdir -p $$dir && cp -r rtl $$dir/rtl; \
	  patch -s -p1 -d $$dir < tests/mutants/$$name.patch || { echo "tests/mutants/$$name.patch does not apply"; exit 1; }; \
	  sed "s#^rtl/#$$dir/rtl/#" $(BENCH_DIR)/sources.f > $$dir/sources.f; \
	  $(call sim_random_run,$(BENCH_DIR)/sources.f,pse_tb,1,$$plusargs +period_ns=1) > $$dir/unchanged.log 2>&1; \
	  $(call bench_verdict,$$dir/unchanged.log) || { echo "$$plusargs fails without the mutant ($$dir/unchanged.log)"; exit 1; }; \
	  $(call sim_random_run,$$dir/sources.f,pse_tb,1,$$plusargs +period_ns=1) > $$dir/run.log 2>&1; \
	  if grep -q 'BENCH FAIL' $$dir/run.log; then \
	    echo "caught  $$name by $$plusargs: $$(grep -m 1 '^ERROR' $$dir/run.log)"; \
	  elif $(call bench_verdict,$$dir/run.log); then \
	    missed=$$((missed + 1)); echo "MISSED  $$name: $$plusargs passes with it"; \
	  else \
	    echo "$$name: the run gave no verdict ($$dir/run.log)"; tail -n 3 $$dir/run.log; exit 1; \
	  fi; \
	done; \
	[ $$missed -eq 0 ]

.PHONY: bench-mutants
