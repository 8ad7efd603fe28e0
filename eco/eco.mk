# REVISION 2 SOURCES
# Revision 2 is a functional ECO on the lane's routed layout of release 1.2
# and a new layout of the top, and rtl/ stays at the release, which the lane's
# ECO starts from. Revision 2's RTL, bench, model and cases are a copy of these
# folders with the two patches applied. The copy is rebuilt whenever the content
# of a source or a patch changes, and a patch that does not apply exactly stops
# the build. The copy's sources.hash changes only with the patched content, and
# the layout stages of revision 2 read it.
ECO_SOURCE_DIR ?= $(BUILD)/eco
ECO_SOURCES_READY ?= $(ECO_SOURCE_DIR)/sources.hash
ECO_TREES := rtl tb model tests
ECO_PATCHES := eco/rtl.patch eco/bench.patch

$(BUILD)/eco_inputs.hash: $(sort $(shell find $(ECO_TREES) -type f)) $(ECO_PATCHES) FORCE
	$(call content_hash,$(filter-out FORCE,$^))

$(ECO_SOURCES_READY): $(BUILD)/eco_inputs.hash
	@rm -rf $(ECO_SOURCE_DIR) && mkdir -p $(ECO_SOURCE_DIR)
	@cp -r $(ECO_TREES) $(ECO_SOURCE_DIR)/
	@for patch in $(ECO_PATCHES); do \
	  log=$(ECO_SOURCE_DIR)/$$(basename $$patch .patch).log; \
	  patch -d $(ECO_SOURCE_DIR) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch > $$log 2>&1 \
	    || { cat $$log; echo "$$patch does not apply to this checkout"; exit 1; }; \
	done
	@cd $(ECO_SOURCE_DIR) && find $(ECO_TREES) -type f | sort | xargs sha256sum > sources.hash
	@echo "revision 2 sources in $(ECO_SOURCE_DIR)"

eco-sources: $(ECO_SOURCES_READY)

# FUNCTION OF REVISION 2
# Sign-off expands [vars] in a configuration, but not in the design file that it
# names, so the design files of revision 2 list the copy as build/eco. These
# runs therefore need BUILD to be build, as it is in CI.
function-eco: $(ECO_SOURCES_READY)
	@test "$$(realpath -m $(ECO_SOURCE_DIR))" = "$$(realpath -m build/eco)" \
	  || { echo "the design files of revision 2 read build/eco, not $(ECO_SOURCE_DIR): run with BUILD=build"; exit 1; }
	$(SIGNOFF) run signoff/pse_lane_eco.toml $(SIGNOFF_VARS_pse_lane_eco) --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/pse_lane_eco
	$(SIGNOFF) run signoff/pse_top.toml $(SIGNOFF_VARS_pse_top) --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/pse_top

# FAILING CASES
# The revision 2 bench must fail on release 1.2's RTL and on each hand-made
# mutant in eco/mutants, and pass on the revision 2 copy itself. Release 1.2's
# RTL runs twice: the revision 2 run fails on its own check of the record bits,
# the replay run on the model's check alone. A run counts as failed only when it
# prints BENCH FAIL, so a copy that does not build fails this target.
# Each patch in eco/unmended takes one repair of the RTL patch out of the copy
# again, and the directed run named beside it, which the design's run list
# carries as a flag on another run, must fail there and pass on the copy itself.
ECO_BAD_DIR := $(BUILD)/eco_bad
ECO_MUTANTS := $(sort $(wildcard eco/mutants/*.patch))
ECO_UNMENDED := $(sort $(wildcard eco/unmended/*.patch))
ECO_BAD_RUN := +test=revision2 +seed=13
ECO_MODEL_RUN := +test=replay +seed=4
# PATCH:TEST:SEED
ECO_UNMENDED_RUNS := ingest_ready:commit_close:14 result_space:result_drain:15 axi_handshake:axi_dropped:16

# $(call eco_bad_run,COPY,PLUSARGS,LOG,VERDICT): VERDICT is fail or pass
eco_bad_run = log=$(ECO_BAD_DIR)/$(3).log; \
  ( cd $(ECO_BAD_DIR)/$(1) && $(call sim_random_run,sources.f,pse_tb,1,$(2) +period_ns=1) ) > $$log 2>&1; \
  if grep -q '^BENCH FAIL' $$log; then verdict=fail; elif $(call bench_verdict,$$log); then verdict=pass; else verdict=none; fi; \
  if [ $$verdict = $(4) ]; then \
    echo "$(if $(filter pass,$(4)),passes,fails) as it must  $(1) $(2): $$(grep -m 1 '^BENCH' $$log)"; \
  else \
    echo "WRONG  $(1) $(2) does not $(4) ($$log)"; tail -n 3 $$log; status=1; \
  fi

eco-bench-bad: $(ECO_SOURCES_READY) $(ECO_MUTANTS) $(ECO_UNMENDED)
	@rm -rf $(ECO_BAD_DIR) && mkdir -p $(ECO_BAD_DIR)
	@$(bench_json) '["+incdir+."] + d["files"] + d["bench"]["files"]' > $(ECO_BAD_DIR)/sources.f
	@status=0; \
	cp -r $(ECO_SOURCE_DIR) $(ECO_BAD_DIR)/revision2 && cp $(ECO_BAD_DIR)/sources.f $(ECO_BAD_DIR)/revision2/; \
	$(call eco_bad_run,revision2,$(ECO_BAD_RUN),revision2,pass); \
	cp -r $(ECO_SOURCE_DIR) $(ECO_BAD_DIR)/revision1 && cp $(ECO_BAD_DIR)/sources.f $(ECO_BAD_DIR)/revision1/; \
	rm -rf $(ECO_BAD_DIR)/revision1/rtl && cp -r rtl $(ECO_BAD_DIR)/revision1/; \
	$(call eco_bad_run,revision1,$(ECO_BAD_RUN),revision1,fail); \
	$(call eco_bad_run,revision1,$(ECO_MODEL_RUN),revision1_model,fail); \
	for mutant in $(basename $(notdir $(ECO_MUTANTS))); do \
	  cp -r $(ECO_SOURCE_DIR) $(ECO_BAD_DIR)/$$mutant && cp $(ECO_BAD_DIR)/sources.f $(ECO_BAD_DIR)/$$mutant/; \
	  if ! patch -d $(ECO_BAD_DIR)/$$mutant -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch \
	      < eco/mutants/$$mutant.patch > $(ECO_BAD_DIR)/$$mutant.patch.log 2>&1; then \
	    echo "WRONG  eco/mutants/$$mutant.patch does not apply"; status=1; continue; \
	  fi; \
	  $(call eco_bad_run,$$mutant,$(ECO_BAD_RUN),$$mutant,fail); \
	done; \
	[ -n "$(ECO_MUTANTS)" ] || { echo "WRONG  no mutant in eco/mutants"; status=1; }; \
	for patch in $(basename $(notdir $(ECO_UNMENDED))); do \
	  echo " $(ECO_UNMENDED_RUNS) " | grep -q " $$patch:" || { echo "WRONG  eco/unmended/$$patch.patch has no run"; status=1; }; \
	done; \
	for entry in $(ECO_UNMENDED_RUNS); do \
	  unmended=$${entry%%:*}; test=$${entry#*:}; seed=$${test#*:}; test=$${test%%:*}; run="+test=$$test +seed=$$seed"; \
	  grep -q -e " +$$test[ \"]" -e "\"+test=$$test[ \"]" designs/pse_top.json \
	    || { echo "WRONG  no run of designs/pse_top.json takes $$test"; status=1; }; \
	  $(call eco_bad_run,revision2,$$run,revision2_$$unmended,pass); \
	  cp -r $(ECO_SOURCE_DIR) $(ECO_BAD_DIR)/$$unmended && cp $(ECO_BAD_DIR)/sources.f $(ECO_BAD_DIR)/$$unmended/; \
	  if ! patch -d $(ECO_BAD_DIR)/$$unmended -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch \
	      < eco/unmended/$$unmended.patch > $(ECO_BAD_DIR)/$$unmended.patch.log 2>&1; then \
	    echo "WRONG  eco/unmended/$$unmended.patch does not apply"; status=1; continue; \
	  fi; \
	  $(call eco_bad_run,$$unmended,$$run,$$unmended,fail); \
	done; \
	exit $$status

.PHONY: eco-sources function-eco eco-bench-bad
