# ---------------------------------------------------------------------------
# measure.mk : project measurements that sign-off does not make
# ---------------------------------------------------------------------------

# ============================================================================
#  Paths and tools
# ============================================================================
MEASURE_BUILD    := build/measure
MEASURE_SCRIPTS  := scripts/measure
MEASURE_CASES    := tests/cases
MEASURE_PYTHON   := $(or $(PYTHON),python3)
MEASURE_THREADS  := 2
MEASURE_JUDGE    := $(MEASURE_PYTHON) $(MEASURE_SCRIPTS)/judge.py
MEASURE_STA      := timeout 5400 sta -no_init -exit -threads $(MEASURE_THREADS)
MEASURE_OPENROAD := timeout 1800 openroad -no_init -no_splash -exit -threads $(MEASURE_THREADS)

# Each level's final database and sign-off run folder. Any of them can be
# pointed at an earlier stage, for instance at a folder that
# measure-stage-views writes, and every figure names the files it came from.
MEASURE_ENGINE_DB  ?= build/det_engine/6_final.odb
MEASURE_TOP_DB     ?= build/ceanothus_det/6_final.odb
MEASURE_ENGINE_RUN ?= build/signoff/det_engine
MEASURE_TOP_RUN    ?= build/signoff/ceanothus_det

MEASURE_ENGINE_MODULE := det_engine
MEASURE_TOP_MODULE    := ceanothus_det
MEASURE_ENGINE_COUNT  := 8
MEASURE_TOP_SDC       := constraints/ceanothus_det
MEASURE_ENGINE_SDC    := constraints/det_engine_func.sdc

MEASURE_TARGETS := measure-flat-timing measure-insertion measure-skew measure-divided-skew \
                   measure-hold-buffers measure-slvt measure-ir-drop measure-outline
MEASURE_SESSIONS := func_SS func_FF shift_SS shift_FF capture_SS capture_FF

.PHONY: measure measure-broken measure_always measure-stage-views
.PHONY: $(MEASURE_TARGETS) $(addsuffix -broken,$(MEASURE_TARGETS))

measure_always:

# Every measurement runs even if an earlier one fails.
measure:
	$(MAKE) --no-print-directory -k $(MEASURE_TARGETS)

# Every one of these must fail on a measured figure, not only on an input
# that could not be read.
measure-broken:
	@mkdir -p $(MEASURE_BUILD)
	@failed=0; for target in $(addsuffix -broken,$(MEASURE_TARGETS)); do \
	  if $(MAKE) --no-print-directory $$target > $(MEASURE_BUILD)/$$target.out 2>&1; then \
	    echo "ERROR: $$target passed"; failed=1; \
	  elif grep -q '  FAIL  ' $(MEASURE_BUILD)/$$target.out; then \
	    echo "$$target failed as it must, figures over the limit: $$(grep -c "  FAIL  " $(MEASURE_BUILD)/$$target.out)"; \
	  else \
	    echo "ERROR: $$target failed without a figure over its limit"; failed=1; \
	  fi; \
	done; \
	grep -Eq '^  ceanothus_det hold buffers \(2, .*  FAIL  ' $(MEASURE_BUILD)/measure-hold-buffers-broken.out || \
	  { echo "ERROR: measure-hold-buffers-broken did not count the ECO's two hold buffers of the bad top"; failed=1; }; \
	exit $$failed

# ============================================================================
#  Input stamps
# ============================================================================
# A stamp lists the hashes of its input files and is rewritten only when
# that list changes, so a session reruns on new content or when a path is
# pointed elsewhere, and never on a date alone. A missing input leaves its
# error in the stamp, and the session then fails on it.
# $(1) stamp, $(2) inputs
define measure_stamp
$(MEASURE_BUILD)/stamps/$(1): measure_always
	@mkdir -p $$(@D)
	@{ find -L $(2) -type f 2>&1 | LC_ALL=C sort | xargs -r sha256sum 2>&1; echo '$(2)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

MEASURE_ENGINE_FILES := $(MEASURE_ENGINE_RUN)/layout/final.v $(MEASURE_ENGINE_RUN)/parasitics
MEASURE_TOP_FILES    := $(MEASURE_TOP_RUN)/layout/final.v $(MEASURE_TOP_RUN)/parasitics

$(eval $(call measure_stamp,flat,$(MEASURE_ENGINE_FILES) $(MEASURE_TOP_FILES) $(MEASURE_SCRIPTS)/timing.tcl $(wildcard constraints/ceanothus_det*.sdc)))
$(eval $(call measure_stamp,engine,$(MEASURE_ENGINE_FILES) $(MEASURE_SCRIPTS)/timing.tcl $(wildcard constraints/det_engine*.sdc)))
$(eval $(call measure_stamp,census_det_engine,$(MEASURE_ENGINE_DB) $(MEASURE_SCRIPTS)/census.tcl))
$(eval $(call measure_stamp,census_ceanothus_det,$(MEASURE_TOP_DB) $(MEASURE_SCRIPTS)/census.tcl))

# ============================================================================
#  Sessions
# ============================================================================
# A session that fails leaves no facts behind, so a judgement never reads an
# earlier run's figures. The clock arrivals are taken in the functional mode
# at SS only, where the tree budget holds.
# $(1) scope, $(2) mode, $(3) corner, $(4) constraints
MEASURE_SESSION = mkdir -p $(@D) && rm -f $@ && \
  env MEASURE_SCOPE=$(1) MEASURE_MODE=$(2) MEASURE_CORNER=$(3) MEASURE_SDC=$(4) \
  MEASURE_TREE=$(if $(filter func_SS,$(2)_$(3)),1,0) MEASURE_FACTS=$@ MEASURE_WORK=$(@D)/work_$(1)_$(2)_$(3) \
  MEASURE_ENGINE_OUT=$(MEASURE_ENGINE_RUN) MEASURE_TOP_OUT=$(MEASURE_TOP_RUN) \
  MEASURE_ENGINE_MODULE=$(MEASURE_ENGINE_MODULE) MEASURE_TOP_MODULE=$(MEASURE_TOP_MODULE) \
  MEASURE_ENGINES=$(MEASURE_ENGINE_COUNT) \
  $(MEASURE_STA) $(MEASURE_SCRIPTS)/timing.tcl > $(@:.tsv=.log) 2>&1 || { rm -f $@ $@.partial; tail -5 $(@:.tsv=.log); exit 1; }

measure_mode   = $(word 1,$(subst _, ,$(1)))
measure_corner = $(word 2,$(subst _, ,$(1)))

$(MEASURE_BUILD)/timing/flat_%.tsv: $(MEASURE_BUILD)/stamps/flat
	$(call MEASURE_SESSION,flat,$(call measure_mode,$*),$(call measure_corner,$*),$(MEASURE_TOP_SDC)_$(call measure_mode,$*).sdc)

$(MEASURE_BUILD)/timing/engine_func_SS.tsv: $(MEASURE_BUILD)/stamps/engine
	$(call MEASURE_SESSION,engine,func,SS,$(MEASURE_ENGINE_SDC))

$(MEASURE_BUILD)/census/%.tsv: $(MEASURE_BUILD)/stamps/census_%
	@mkdir -p $(@D)
	@rm -f $@
	env MEASURE_DB=$(if $(filter det_engine,$*),$(MEASURE_ENGINE_DB),$(MEASURE_TOP_DB)) MEASURE_FACTS=$@ \
	  $(MEASURE_OPENROAD) $(MEASURE_SCRIPTS)/census.tcl > $(@:.tsv=.log) 2>&1 || { rm -f $@ $@.partial; tail -5 $(@:.tsv=.log); exit 1; }

# ============================================================================
#  Measurements
# ============================================================================
# Each runs the sessions that it needs and judges what they wrote. A session
# that cannot run leaves its facts missing, which the judgement reports as
# a failure beside the figures that could be measured.
MEASURE_FLAT   := $(foreach session,$(MEASURE_SESSIONS),$(MEASURE_BUILD)/timing/flat_$(session).tsv)
MEASURE_TREE   := $(MEASURE_BUILD)/timing/engine_func_SS.tsv $(MEASURE_BUILD)/timing/flat_func_SS.tsv
MEASURE_CENSUS := $(MEASURE_BUILD)/census/det_engine.tsv $(MEASURE_BUILD)/census/ceanothus_det.tsv

# The sessions are made by one sub-make for each group, which every judgement
# of the group waits for. Under make -j two judgements would otherwise start
# the same session side by side into one file.
.PHONY: measure_timing_sessions measure_census_sessions

measure_timing_sessions:
	-@$(MAKE) --no-print-directory -k $(sort $(MEASURE_FLAT) $(MEASURE_TREE))

measure_census_sessions:
	-@$(MAKE) --no-print-directory -k $(MEASURE_CENSUS)

measure-flat-timing: measure_timing_sessions
	$(MEASURE_JUDGE) flat-timing $(MEASURE_FLAT)

measure-insertion measure-skew measure-divided-skew: measure_timing_sessions
	$(MEASURE_JUDGE) $(@:measure-%=%) --engine $(word 1,$(MEASURE_TREE)) --flat $(word 2,$(MEASURE_TREE))

measure-hold-buffers measure-slvt: measure_census_sessions
	$(MEASURE_JUDGE) $(@:measure-%=%) --level det_engine=$(word 1,$(MEASURE_CENSUS)) \
	  --level ceanothus_det=$(word 2,$(MEASURE_CENSUS))

measure-outline: measure_census_sessions
	$(MEASURE_JUDGE) outline --engine $(word 1,$(MEASURE_CENSUS)) --top $(word 2,$(MEASURE_CENSUS))

measure-ir-drop: measure_census_sessions
	$(MEASURE_JUDGE) ir-drop --engine-run $(MEASURE_ENGINE_RUN) --top-run $(MEASURE_TOP_RUN) \
	  --top-census $(word 2,$(MEASURE_CENSUS))

# ============================================================================
#  Broken inputs
# ============================================================================
# Each measurement on the bad inputs in tests/cases must fail. The timing
# case is one small partition under a small top, whose net table loads a
# clock branch and a data net with 400 fF. The DEF cases hold a flat,
# mostly SLVT engine with two large hold buffers, and a square top with
# 20 um channels.
MEASURE_CASE      := $(MEASURE_BUILD)/cases
MEASURE_CASE_FLAT := $(foreach session,$(MEASURE_SESSIONS),$(MEASURE_CASE)/timing/flat_$(session).tsv)
MEASURE_CASE_TREE := $(MEASURE_CASE)/timing/engine_func_SS.tsv $(MEASURE_CASE)/timing/flat_func_SS.tsv
MEASURE_CASE_CENSUS := $(MEASURE_CASE)/census/measure_bad_engine.tsv $(MEASURE_CASE)/census/measure_bad_top.tsv
MEASURE_CASE_INPUTS := $(addprefix $(MEASURE_CASES)/measure_case_,block.v top.v nets.tsv) $(MEASURE_SCRIPTS)/case_spef.py

$(MEASURE_CASE)/%: MEASURE_ENGINE_RUN    = $(MEASURE_CASE)/engine
$(MEASURE_CASE)/%: MEASURE_TOP_RUN       = $(MEASURE_CASE)/top
$(MEASURE_CASE)/%: MEASURE_ENGINE_MODULE = measure_block
$(MEASURE_CASE)/%: MEASURE_TOP_MODULE    = measure_top
$(MEASURE_CASE)/%: MEASURE_ENGINE_COUNT  = 1
$(MEASURE_CASE)/%: MEASURE_TOP_SDC       = $(MEASURE_CASES)/measure_case_top
$(MEASURE_CASE)/%: MEASURE_ENGINE_SDC    = $(MEASURE_CASES)/measure_case_block_func.sdc

# Both corners read the same parasitics, which case_spef.py writes from the
# case's net table.
$(MEASURE_CASE)/inputs: $(MEASURE_CASE_INPUTS)
	rm -rf $(MEASURE_CASE)/engine $(MEASURE_CASE)/top
	mkdir -p $(MEASURE_CASE)/engine/layout $(MEASURE_CASE)/top/layout
	cp $(MEASURE_CASES)/measure_case_block.v $(MEASURE_CASE)/engine/layout/final.v
	cp $(MEASURE_CASES)/measure_case_top.v $(MEASURE_CASE)/top/layout/final.v
	for corner in SS FF; do \
	  $(MEASURE_PYTHON) $(MEASURE_SCRIPTS)/case_spef.py $(MEASURE_CASES)/measure_case_nets.tsv engine measure_block \
	    $(MEASURE_CASE)/engine/parasitics/$$corner.spef || exit 1; \
	  $(MEASURE_PYTHON) $(MEASURE_SCRIPTS)/case_spef.py $(MEASURE_CASES)/measure_case_nets.tsv top measure_top \
	    $(MEASURE_CASE)/top/parasitics/$$corner.spef || exit 1; \
	done
	touch $@

$(MEASURE_CASE)/timing/flat_%.tsv: $(MEASURE_CASE)/inputs $(MEASURE_SCRIPTS)/timing.tcl $(wildcard $(MEASURE_CASES)/measure_case_*.sdc)
	$(call MEASURE_SESSION,flat,$(call measure_mode,$*),$(call measure_corner,$*),$(MEASURE_TOP_SDC)_$(call measure_mode,$*).sdc)

$(MEASURE_CASE)/timing/engine_func_SS.tsv: $(MEASURE_CASE)/inputs $(MEASURE_SCRIPTS)/timing.tcl $(MEASURE_CASES)/measure_case_block_func.sdc
	$(call MEASURE_SESSION,engine,func,SS,$(MEASURE_ENGINE_SDC))

$(MEASURE_CASE)/census/%.tsv: $(MEASURE_CASES)/%.def $(MEASURE_CASES)/measure_block.lef $(MEASURE_SCRIPTS)/census.tcl
	@mkdir -p $(@D)
	@rm -f $@
	env MEASURE_DB=$< MEASURE_LEFS=$(MEASURE_CASES)/measure_block.lef MEASURE_FACTS=$@ \
	  $(MEASURE_OPENROAD) $(MEASURE_SCRIPTS)/census.tcl > $(@:.tsv=.log) 2>&1 || { rm -f $@ $@.partial; tail -5 $(@:.tsv=.log); exit 1; }

.PHONY: measure_case_timing_sessions measure_case_census_sessions

measure_case_timing_sessions:
	-@$(MAKE) --no-print-directory -k $(sort $(MEASURE_CASE_FLAT) $(MEASURE_CASE_TREE))

measure_case_census_sessions:
	-@$(MAKE) --no-print-directory -k $(MEASURE_CASE_CENSUS)

measure-flat-timing-broken: measure_case_timing_sessions
	$(MEASURE_JUDGE) flat-timing $(MEASURE_CASE_FLAT)

measure-insertion-broken measure-skew-broken measure-divided-skew-broken: measure_case_timing_sessions
	$(MEASURE_JUDGE) $(@:measure-%-broken=%) --engine $(word 1,$(MEASURE_CASE_TREE)) --flat $(word 2,$(MEASURE_CASE_TREE))

measure-hold-buffers-broken measure-slvt-broken: measure_case_census_sessions
	$(MEASURE_JUDGE) $(@:measure-%-broken=%) --level det_engine=$(word 1,$(MEASURE_CASE_CENSUS)) \
	  --level ceanothus_det=$(word 2,$(MEASURE_CASE_CENSUS))

measure-outline-broken: measure_case_census_sessions
	$(MEASURE_JUDGE) outline --engine $(word 1,$(MEASURE_CASE_CENSUS)) --top $(word 2,$(MEASURE_CASE_CENSUS)) \
	  --engine-module measure_block --engines 4

measure-ir-drop-broken: measure_case_census_sessions
	$(MEASURE_JUDGE) ir-drop --engine-run $(MEASURE_CASES)/measure_ir_engine --top-run $(MEASURE_CASES)/measure_ir_top \
	  --top-census $(word 2,$(MEASURE_CASE_CENSUS)) --engine-module measure_block --engines 4

# ============================================================================
#  Stage views
# ============================================================================
# Netlist and parasitics of an earlier database, in a folder laid out like a
# sign-off run's, for example
#   make measure-stage-views MEASURE_STAGE_DB=build/det_engine/cts.odb
#   make measure-insertion MEASURE_ENGINE_RUN=build/measure/stage/det_engine_cts
MEASURE_STAGE_DB  ?=
MEASURE_STAGE_OUT ?= $(MEASURE_BUILD)/stage/$(notdir $(patsubst %/,%,$(dir $(MEASURE_STAGE_DB))))_$(basename $(notdir $(MEASURE_STAGE_DB)))

measure-stage-views:
	@test -n "$(MEASURE_STAGE_DB)" || { echo "ERROR: set MEASURE_STAGE_DB"; exit 1; }
	@mkdir -p $(MEASURE_BUILD)/stage
	env MEASURE_DB=$(MEASURE_STAGE_DB) MEASURE_STAGE_OUT=$(MEASURE_STAGE_OUT) \
	  $(MEASURE_OPENROAD) $(MEASURE_SCRIPTS)/stage_views.tcl > $(MEASURE_STAGE_OUT).log 2>&1 \
	  || { tail -5 $(MEASURE_STAGE_OUT).log; exit 1; }
	@cat $(MEASURE_STAGE_OUT)/source.txt
