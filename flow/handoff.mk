# ---------------------------------------------------------------------------
# handoff.mk : hand-off views of both levels from the final databases
# ---------------------------------------------------------------------------

# ============================================================================
#  Paths and tools
# ============================================================================
# The hand-off reads each level's final database as a file and never starts
# a flow stage. Every view is rebuilt into an emptied folder.
HANDOFF          := $(CURDIR)/build/handoff
HANDOFF_ENGINE   := $(HANDOFF)/det_engine
HANDOFF_TOP      := $(HANDOFF)/ceanothus_det
HANDOFF_WORK     := $(CURDIR)/build/handoff_work
HANDOFF_LOGS     := $(HANDOFF_WORK)/logs
HANDOFF_SCRIPTS  := $(CURDIR)/flow/scripts/handoff
HANDOFF_THREADS  := 4
HANDOFF_OPENROAD := openroad -exit -no_init -no_splash -threads $(HANDOFF_THREADS)
HANDOFF_STA      := sta -no_init -exit -threads $(HANDOFF_THREADS)

HANDOFF_ENGINE_BUILD := $(CURDIR)/build/det_engine
HANDOFF_TOP_BUILD    := $(CURDIR)/build/ceanothus_det
HANDOFF_ENGINE_VIEWS := $(HANDOFF_ENGINE_BUILD)/views

HANDOFF_MODES   := func shift capture
HANDOFF_CORNERS := ss tt ff
HANDOFF_VIEWS   := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))

HANDOFF_INPUTS := $(addprefix $(HANDOFF_ENGINE_BUILD)/,6_final.odb 6_final.spef 6_final.gds) \
                  $(addprefix $(HANDOFF_TOP_BUILD)/,6_final.odb 6_final.spef 6_final.gds) \
                  $(HANDOFF_ENGINE_VIEWS)/det_engine.lef \
                  $(foreach view,func_ss func_tt func_ff shift_ss shift_ff,$(HANDOFF_ENGINE_VIEWS)/det_engine_$(view).lib)

# $(1) step, $(2) command: a log for each step and its run time in seconds
HANDOFF_RUN = start=$$(date +%s); $(2) > $(HANDOFF_LOGS)/$(1).log 2>&1 || { tail -30 $(HANDOFF_LOGS)/$(1).log; exit 1; }; \
              echo "$(1) $$(( $$(date +%s) - start )) s" >> $(HANDOFF_LOGS)/run_times.txt

HANDOFF_ENGINE_ENV := env ENGINE_SETTINGS=$(CURDIR)/flow/handoff/engine_settings.tcl ENGINE_BUILD=$(HANDOFF_ENGINE_BUILD) \
                      ENGINE_SDC=$(CURDIR)/constraints/det_engine.sdc ENGINE_VIEWS=$(HANDOFF_ENGINE) ENGINE_VIEW_SOURCE=6_final
HANDOFF_ENV := env TOP_SETTINGS=$(CURDIR)/flow/ceanothus_det/settings.tcl HANDOFF_THREADS=$(HANDOFF_THREADS) \
               HANDOFF_FOLDER=$(HANDOFF_TOP) HANDOFF_ENGINE_FOLDER=$(HANDOFF_ENGINE)

# ============================================================================
#  Views
# ============================================================================
# Every file that the hand-off must hold, each listed in the manifest
HANDOFF_ENGINE_SOURCES := $(foreach mode,$(HANDOFF_MODES),det_engine_$(mode).sdc) \
                          det_engine_clocks.sdc det_engine_electrical.sdc det_engine_ports.sdc
HANDOFF_FILES := $(addprefix $(HANDOFF_ENGINE)/,det_engine.lef det_engine.gds det_engine.v det_engine_physical.v \
                   det_engine_physical_cells.txt $(foreach corner,$(HANDOFF_CORNERS),det_engine_$(corner).spef) \
                   $(foreach view,$(HANDOFF_VIEWS),det_engine_$(view).lib)) \
                 $(addprefix $(HANDOFF_ENGINE)/,$(foreach mode,$(HANDOFF_MODES),constraints/det_engine_$(mode).sdc) \
                   $(addprefix constraints/source/,$(HANDOFF_ENGINE_SOURCES))) \
                 $(addprefix $(HANDOFF_TOP)/,ceanothus_det.lef ceanothus_det.gds ceanothus_det.v ceanothus_det_physical.v \
                   ceanothus_det_physical_cells.txt $(foreach corner,$(HANDOFF_CORNERS),ceanothus_det_$(corner).spef) \
                   $(foreach view,$(HANDOFF_VIEWS),ceanothus_det_$(view).lib) \
                   $(foreach corner,$(HANDOFF_CORNERS),ceanothus_det_insertion_$(corner).txt) \
                   $(foreach mode,$(HANDOFF_MODES),constraints/ceanothus_det_$(mode).sdc) \
                   $(addprefix constraints/source/,ceanothus_det.sdc ceanothus_det_engines.sdc \
                     $(foreach mode,$(HANDOFF_MODES),ceanothus_det_$(mode).sdc))) \
                 $(HANDOFF)/notes.txt

.PHONY: handoff
handoff:
	@missing=0; for file in $(HANDOFF_INPUTS); do \
	  if [ ! -s $$file ]; then echo "handoff: $$file is missing, build that level to its final stage first"; missing=1; fi; \
	done; exit $$missing
	rm -rf $(HANDOFF) $(HANDOFF_LOGS)
	mkdir -p $(HANDOFF_ENGINE) $(HANDOFF_TOP)/constraints $(HANDOFF_LOGS)

	@# Layouts and parasitics. The kit has one extraction rules file, so
	@# every corner's SPEF is the same extraction.
	cp $(HANDOFF_ENGINE_BUILD)/6_final.gds $(HANDOFF_ENGINE)/det_engine.gds
	cp $(HANDOFF_TOP_BUILD)/6_final.gds $(HANDOFF_TOP)/ceanothus_det.gds
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(HANDOFF_ENGINE_BUILD)/6_final.spef $(HANDOFF_ENGINE)/det_engine_$$corner.spef; \
	  cp $(HANDOFF_TOP_BUILD)/6_final.spef $(HANDOFF_TOP)/ceanothus_det_$$corner.spef; \
	done

	@# Engine abstract and timing views, each in a session of its own from
	@# the engine's view script, then compared with the ones the top read
	$(call HANDOFF_RUN,engine_lef,$(HANDOFF_ENGINE_ENV) ENGINE_VIEW=lef $(HANDOFF_OPENROAD) $(CURDIR)/flow/scripts/det_engine/views.tcl)
	for view in $(HANDOFF_VIEWS); do \
	  $(call HANDOFF_RUN,engine_$$view,$(HANDOFF_ENGINE_ENV) ENGINE_VIEW=$$view $(HANDOFF_OPENROAD) $(CURDIR)/flow/scripts/det_engine/views.tcl); \
	done
	for file in $(HANDOFF_ENGINE_VIEWS)/det_engine*.lef $(HANDOFF_ENGINE_VIEWS)/det_engine_*.lib; do \
	  if cmp -s $$file $(HANDOFF_ENGINE)/$$(basename $$file); then state=same; else state=differs; fi; \
	  echo "$$(basename $$file) $$state"; \
	done > $(HANDOFF_WORK)/engine_views_compared.txt

	@# Netlists of both levels, and the top's abstract
	$(call HANDOFF_RUN,engine_layout,$(HANDOFF_ENV) HANDOFF_LEVEL=det_engine HANDOFF_DB=$(HANDOFF_ENGINE_BUILD)/6_final.odb \
	  HANDOFF_FOLDER=$(HANDOFF_ENGINE) $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/layout.tcl)
	$(call HANDOFF_RUN,top_layout,$(HANDOFF_ENV) HANDOFF_LEVEL=ceanothus_det HANDOFF_DB=$(HANDOFF_TOP_BUILD)/6_final.odb \
	  HANDOFF_ENGINE_LEF=$(HANDOFF_ENGINE)/det_engine.lef $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/layout.tcl)
	$(call HANDOFF_RUN,engine_pins,env HANDOFF_LEF=$(HANDOFF_ENGINE)/det_engine.lef $(HANDOFF_STA) $(HANDOFF_SCRIPTS)/lef_pins.tcl)
	$(call HANDOFF_RUN,top_pins,env HANDOFF_LEF=$(HANDOFF_TOP)/ceanothus_det.lef $(HANDOFF_STA) $(HANDOFF_SCRIPTS)/lef_pins.tcl)

	@# Top timing models, one session for each mode and corner
	for view in $(HANDOFF_VIEWS); do \
	  $(call HANDOFF_RUN,top_$$view,$(HANDOFF_ENV) HANDOFF_VIEW=$$view HANDOFF_TOP_DB=$(HANDOFF_TOP_BUILD)/6_final.odb \
	    $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/top_liberty.tcl); \
	done

	@# Insertion of the flat design at each corner
	for corner in $(HANDOFF_CORNERS); do \
	  $(call HANDOFF_RUN,insertion_$$corner,$(HANDOFF_ENV) HANDOFF_CORNER=$$corner $(HANDOFF_STA) $(HANDOFF_SCRIPTS)/insertion.tcl); \
	done

	@# Constraints as signed off, read against the hand-off netlist and
	@# written out with every reference register named, then read back in a
	@# session without the sign-off installation's procedures
	mkdir -p $(HANDOFF_TOP)/constraints/source
	cp constraints/ceanothus_det.sdc constraints/ceanothus_det_engines.sdc \
	  $(foreach mode,$(HANDOFF_MODES),constraints/ceanothus_det_$(mode).sdc) $(HANDOFF_TOP)/constraints/source/
	for mode in $(HANDOFF_MODES); do \
	  $(call HANDOFF_RUN,constraints_$$mode,$(HANDOFF_ENV) HANDOFF_MODE=$$mode HANDOFF_SDC=$(CURDIR)/constraints/ceanothus_det_$$mode.sdc \
	    HANDOFF_SDC_OUT=$(HANDOFF_TOP)/constraints/ceanothus_det_$$mode.sdc $(HANDOFF_STA) $(HANDOFF_SCRIPTS)/sdc_check.tcl); \
	  $(call HANDOFF_RUN,constraints_$${mode}_written,$(HANDOFF_ENV) HANDOFF_MODE=$$mode \
	    HANDOFF_SDC=$(HANDOFF_TOP)/constraints/ceanothus_det_$$mode.sdc $(HANDOFF_STA) $(HANDOFF_SCRIPTS)/sdc_check.tcl); \
	  cmp -s <(grep "^worst slack:\|^clock:" $(HANDOFF_LOGS)/constraints_$$mode.log) \
	    <(grep "^worst slack:\|^clock:" $(HANDOFF_LOGS)/constraints_$${mode}_written.log) \
	    && grep -q "^clock:" $(HANDOFF_LOGS)/constraints_$$mode.log && grep -q "^worst slack:" $(HANDOFF_LOGS)/constraints_$$mode.log \
	    || { echo "handoff: $$mode constraints time differently once written out"; exit 1; }; \
	done
	mkdir -p $(HANDOFF_ENGINE)/constraints/source
	cp $(addprefix constraints/,$(HANDOFF_ENGINE_SOURCES)) $(HANDOFF_ENGINE)/constraints/source/
	for mode in $(HANDOFF_MODES); do \
	  $(call HANDOFF_RUN,engine_constraints_$$mode,$(HANDOFF_ENV) HANDOFF_LEVEL=det_engine HANDOFF_FOLDER=$(HANDOFF_ENGINE) \
	    HANDOFF_MODE=$$mode HANDOFF_SDC=$(CURDIR)/constraints/det_engine_$$mode.sdc \
	    HANDOFF_SDC_OUT=$(HANDOFF_ENGINE)/constraints/det_engine_$$mode.sdc $(HANDOFF_STA) $(HANDOFF_SCRIPTS)/sdc_check.tcl); \
	  $(call HANDOFF_RUN,engine_constraints_$${mode}_written,$(HANDOFF_ENV) HANDOFF_LEVEL=det_engine HANDOFF_FOLDER=$(HANDOFF_ENGINE) \
	    HANDOFF_MODE=$$mode HANDOFF_SDC=$(HANDOFF_ENGINE)/constraints/det_engine_$$mode.sdc $(HANDOFF_STA) $(HANDOFF_SCRIPTS)/sdc_check.tcl); \
	  cmp -s <(grep "^worst slack:\|^clock:" $(HANDOFF_LOGS)/engine_constraints_$$mode.log) \
	    <(grep "^worst slack:\|^clock:" $(HANDOFF_LOGS)/engine_constraints_$${mode}_written.log) \
	    && grep -q "^clock:" $(HANDOFF_LOGS)/engine_constraints_$$mode.log && grep -q "^worst slack:" $(HANDOFF_LOGS)/engine_constraints_$$mode.log \
	    || { echo "handoff: engine $$mode constraints time differently once written out"; exit 1; }; \
	done
	! grep -n "/opt/signoff\|at_mean_arrival" $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TOP)/constraints/ceanothus_det_$(mode).sdc \
	    $(HANDOFF_ENGINE)/constraints/det_engine_$(mode).sdc)

	@# Notes and manifest
	bash $(HANDOFF_SCRIPTS)/manifest.sh $(HANDOFF) $(HANDOFF_WORK)/engine_views_compared.txt $(HANDOFF_FILES)
	@cat $(HANDOFF_LOGS)/run_times.txt
