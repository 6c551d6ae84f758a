# ---------------------------------------------------------------------------
# det_engine.mk : engine partition stages, views and picture
# ---------------------------------------------------------------------------

# ============================================================================
#  Paths and tools
# ============================================================================
ENGINE_BUILD     := $(CURDIR)/build/det_engine
ENGINE_STAMPS    := $(ENGINE_BUILD)/stamps
ENGINE_LOGS      := $(ENGINE_BUILD)/logs
ENGINE_REPORTS   := $(ENGINE_BUILD)/reports
ENGINE_SCRIPTS   := $(CURDIR)/flow/scripts/det_engine
ENGINE_SETTINGS  := $(CURDIR)/flow/det_engine/settings.tcl
ENGINE_SDC       := $(CURDIR)/constraints/det_engine.sdc
ENGINE_FLOW_HOME := $(or $(FLOW_HOME),/opt/orfs/flow)
ENGINE_THREADS   := 8

ENGINE_ENV := env ENGINE_SETTINGS=$(ENGINE_SETTINGS) ENGINE_BUILD=$(ENGINE_BUILD) \
              ENGINE_REPORTS=$(ENGINE_REPORTS) ENGINE_SDC=$(ENGINE_SDC)
ENGINE_OPENROAD := openroad -exit -no_init -threads $(ENGINE_THREADS)

# $(1) step, $(2) command: a log for each step and its run time in seconds
ENGINE_RUN = start=$$(date +%s); $(2) > $(ENGINE_LOGS)/$(1).log 2>&1 || { tail -30 $(ENGINE_LOGS)/$(1).log; exit 1; }; \
             echo "$(1) $$(( $$(date +%s) - start )) s" >> $(ENGINE_LOGS)/run_times.txt

# ============================================================================
#  Inputs
# ============================================================================
ENGINE_RTL := $(sort $(wildcard rtl/engine/*.sv)) \
              rtl/lib/clock_gate.sv rtl/lib/clock_mux.sv rtl/lib/sync_cell.sv
ENGINE_CONSTRAINTS := constraints/det_engine.sdc constraints/det_engine_clocks.sdc \
                      constraints/det_engine_electrical.sdc constraints/det_engine_ports.sdc \
                      /opt/signoff/sdc.tcl
ENGINE_COMMON := $(ENGINE_SETTINGS) $(ENGINE_SCRIPTS)/setup.tcl

# Views are written from the latest database, the placed one until the
# engine is routed. Each view is a session of its own.
ENGINE_VIEW_SOURCE      ?= place
ENGINE_VIEW_DB          := $(ENGINE_BUILD)/$(ENGINE_VIEW_SOURCE).odb
ENGINE_VIEWS            := $(ENGINE_BUILD)/views
ENGINE_VIEW_NAMES       := func_ss func_ff func_tt shift_ss shift_ff
ENGINE_VIEW_CONSTRAINTS := constraints/det_engine_func.sdc constraints/det_engine_shift.sdc \
                           constraints/det_engine_clocks.sdc constraints/det_engine_electrical.sdc \
                           constraints/det_engine_ports.sdc /opt/signoff/sdc.tcl
ENGINE_PYTHON           := $(or $(PYTHON_EXE),python3)

# The platform overwrites DONT_USE_CELLS, so the list goes on make's command
# line. DFFHQx4 and DFFLQx4 have no scan twin.
ENGINE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*
ENGINE_ORFS     := $(ENGINE_BUILD)/orfs
ENGINE_NETLIST  := $(ENGINE_ORFS)/results/asap7/det_engine/base/1_2_yosys.v
ENGINE_SYNTH    := $(MAKE) -C $(ENGINE_FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/det_engine/config.mk \
                   WORK_HOME=$(ENGINE_ORFS) NUM_CORES=$(ENGINE_THREADS) \
                   DONT_USE_CELLS='$(ENGINE_DONT_USE)' \
                   $(ENGINE_NETLIST)

# ============================================================================
#  Content stamps
# ============================================================================
# A stamp holds the hashes of its stage's inputs and is rewritten only when
# one of them changes, so a stage reruns on new content and never on a date.
# $(1) stamp, $(2) input files, $(3) settings that are not in a file
define engine_stamp
$(ENGINE_STAMPS)/$(1): $(2) engine_always
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "det_engine: $(1) inputs changed"; fi
endef

.PHONY: engine_always
engine_always:

$(eval $(call engine_stamp,synth,$(ENGINE_RTL) flow/det_engine/config.mk $(ENGINE_COMMON) $(ENGINE_SCRIPTS)/synth_db.tcl,$(ENGINE_DONT_USE)))
$(eval $(call engine_stamp,floorplan,$(ENGINE_BUILD)/synth.v $(ENGINE_COMMON) $(ENGINE_SCRIPTS)/floorplan.tcl))
$(eval $(call engine_stamp,scan,$(ENGINE_STAMPS)/floorplan $(ENGINE_COMMON) $(ENGINE_SCRIPTS)/scan.tcl))
$(eval $(call engine_stamp,pdn,$(ENGINE_STAMPS)/scan $(ENGINE_COMMON) $(ENGINE_SCRIPTS)/pdn.tcl))
$(eval $(call engine_stamp,place,$(ENGINE_STAMPS)/pdn $(ENGINE_COMMON) $(ENGINE_CONSTRAINTS) $(ENGINE_SCRIPTS)/place.tcl $(ENGINE_SCRIPTS)/scan_stitch.tcl $(ENGINE_SCRIPTS)/timing_report.tcl))
$(eval $(call engine_stamp,views,$(ENGINE_VIEW_DB) $(ENGINE_SETTINGS) $(ENGINE_VIEW_CONSTRAINTS) $(ENGINE_SCRIPTS)/views.tcl,$(ENGINE_VIEW_SOURCE)))
$(eval $(call engine_stamp,image,$(ENGINE_BUILD)/place.odb $(ENGINE_SCRIPTS)/image.tcl $(ENGINE_SCRIPTS)/image.py))

# ============================================================================
#  Stages
# ============================================================================
# Each stage depends on its stamp, and only in order on the stage before, so
# that a rebuilt database whose inputs kept their content changes nothing.
# Synthesis runs ORFS in a fresh work folder, since ORFS itself goes by dates.
$(ENGINE_BUILD)/synth.v: $(ENGINE_STAMPS)/synth
	@mkdir -p $(ENGINE_LOGS) $(ENGINE_REPORTS)
	rm -rf $(ENGINE_ORFS)
	$(call ENGINE_RUN,synth,$(ENGINE_SYNTH))
	$(call ENGINE_RUN,synth_db,$(ENGINE_ENV) ENGINE_NETLIST=$(ENGINE_NETLIST) $(ENGINE_OPENROAD) $(ENGINE_SCRIPTS)/synth_db.tcl)
	cp $(ENGINE_NETLIST) $@

$(ENGINE_BUILD)/floorplan.odb: $(ENGINE_STAMPS)/floorplan
	$(call ENGINE_RUN,floorplan,$(ENGINE_ENV) $(ENGINE_OPENROAD) $(ENGINE_SCRIPTS)/floorplan.tcl)

$(ENGINE_BUILD)/scan.odb: $(ENGINE_STAMPS)/scan | $(ENGINE_BUILD)/floorplan.odb
	$(call ENGINE_RUN,scan,$(ENGINE_ENV) $(ENGINE_OPENROAD) $(ENGINE_SCRIPTS)/scan.tcl)

$(ENGINE_BUILD)/pdn.odb: $(ENGINE_STAMPS)/pdn | $(ENGINE_BUILD)/scan.odb
	$(call ENGINE_RUN,pdn,$(ENGINE_ENV) $(ENGINE_OPENROAD) $(ENGINE_SCRIPTS)/pdn.tcl)

$(ENGINE_BUILD)/place.odb: $(ENGINE_STAMPS)/place | $(ENGINE_BUILD)/pdn.odb
	$(call ENGINE_RUN,place,$(ENGINE_ENV) $(ENGINE_OPENROAD) $(ENGINE_SCRIPTS)/place.tcl)
	$(call ENGINE_RUN,place_timing,$(ENGINE_ENV) ENGINE_STAGE=place $(ENGINE_OPENROAD) $(ENGINE_SCRIPTS)/timing_report.tcl)

# Abstract and timing views, each in a session of its own
$(ENGINE_VIEWS)/det_engine.lef: $(ENGINE_STAMPS)/views
	@mkdir -p $(ENGINE_VIEWS) $(ENGINE_LOGS)
	$(call ENGINE_RUN,views_lef,$(ENGINE_ENV) ENGINE_VIEWS=$(ENGINE_VIEWS) ENGINE_VIEW=lef ENGINE_VIEW_SOURCE=$(ENGINE_VIEW_SOURCE) $(ENGINE_OPENROAD) $(ENGINE_SCRIPTS)/views.tcl)

$(ENGINE_VIEWS)/det_engine_%.lib: $(ENGINE_STAMPS)/views
	@mkdir -p $(ENGINE_VIEWS) $(ENGINE_LOGS)
	$(call ENGINE_RUN,views_$*,$(ENGINE_ENV) ENGINE_VIEWS=$(ENGINE_VIEWS) ENGINE_VIEW=$* ENGINE_VIEW_SOURCE=$(ENGINE_VIEW_SOURCE) $(ENGINE_OPENROAD) $(ENGINE_SCRIPTS)/views.tcl)

ENGINE_VIEW_FILES := $(ENGINE_VIEWS)/det_engine.lef $(foreach view,$(ENGINE_VIEW_NAMES),$(ENGINE_VIEWS)/det_engine_$(view).lib)

# Picture of the placed engine
$(ENGINE_VIEWS)/det_engine_place.png: $(ENGINE_STAMPS)/image
	@mkdir -p $(ENGINE_VIEWS) $(ENGINE_LOGS)
	$(call ENGINE_RUN,image_def,$(ENGINE_ENV) ENGINE_VIEWS=$(ENGINE_VIEWS) $(ENGINE_OPENROAD) $(ENGINE_SCRIPTS)/image.tcl)
	$(call ENGINE_RUN,image,$(ENGINE_ENV) ENGINE_VIEWS=$(ENGINE_VIEWS) $(ENGINE_PYTHON) $(ENGINE_SCRIPTS)/image.py)

# ============================================================================
#  Targets
# ============================================================================
.PHONY: det_engine_synth det_engine_floorplan det_engine_scan det_engine_pdn det_engine_place det_engine_check
.PHONY: det_engine_views det_engine_image
det_engine_synth:     $(ENGINE_BUILD)/synth.v
det_engine_floorplan: $(ENGINE_BUILD)/floorplan.odb
det_engine_scan:      $(ENGINE_BUILD)/scan.odb
det_engine_pdn:       $(ENGINE_BUILD)/pdn.odb
det_engine_place:     $(ENGINE_BUILD)/place.odb
det_engine_views:     $(ENGINE_VIEW_FILES)
det_engine_image:     $(ENGINE_VIEWS)/det_engine_place.png

# Floorplan and scan targets on the placed engine
det_engine_check: $(ENGINE_BUILD)/place.odb
	$(ENGINE_ENV) ENGINE_ODB=$(ENGINE_BUILD)/place.odb $(ENGINE_OPENROAD) tests/check_floorplan.tcl
