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
ENGINE_PIN_ORDER := flow/pins/det_engine.pins flow/scripts/common/pin_order.tcl

# From the clock tree on, each session loads the kit's views of one corner.
ENGINE_CORNER_COMMON := $(ENGINE_SETTINGS) $(ENGINE_SCRIPTS)/corner.tcl
ENGINE_MODE_CONSTRAINTS := $(ENGINE_CONSTRAINTS) constraints/det_engine_func.sdc constraints/det_engine_shift.sdc
ENGINE_REPORT_INPUTS := $(ENGINE_CORNER_COMMON) $(ENGINE_MODE_CONSTRAINTS) $(ENGINE_SCRIPTS)/report.tcl \
                        $(ENGINE_SCRIPTS)/clock_latency.tcl

# Views are written from the latest database, the placed one until the
# engine is routed. Each view is a session of its own.
ENGINE_VIEW_SOURCE      ?= $(if $(wildcard $(ENGINE_BUILD)/6_final.odb),6_final,place)
ENGINE_VIEW_DB          := $(ENGINE_BUILD)/$(ENGINE_VIEW_SOURCE).odb
ENGINE_VIEWS            := $(ENGINE_BUILD)/views
ENGINE_VIEW_NAMES       := func_ss func_ff func_tt shift_ss shift_ff
ENGINE_VIEW_CONSTRAINTS := constraints/det_engine_func.sdc constraints/det_engine_shift.sdc \
                           constraints/det_engine_clocks.sdc constraints/det_engine_electrical.sdc \
                           constraints/det_engine_ports.sdc constraints/ceanothus_det_engines.sdc /opt/signoff/sdc.tcl
ENGINE_PYTHON           := $(or $(PYTHON_EXE),python3)

# The GDS merges the kit's cell layouts into the final DEF. The .lyt names
# its LEFs relative to the DEF's folder, or the GDS loses its vias.
ENGINE_PLATFORM   := $(ENGINE_FLOW_HOME)/platforms/asap7
ENGINE_LEFS       := $(ENGINE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                     $(foreach vt,L R SL,$(ENGINE_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
ENGINE_CELL_GDS   := $(foreach vt,L R SL,$(ENGINE_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
ENGINE_GDS_INPUTS := $(ENGINE_LEFS) $(ENGINE_CELL_GDS) $(ENGINE_PLATFORM)/KLayout/asap7.lyt \
                     $(ENGINE_FLOW_HOME)/util/def2stream.py $(ENGINE_FLOW_HOME)/util/generate_klayout_tech.py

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
$(eval $(call engine_stamp,floorplan,$(ENGINE_BUILD)/synth.v $(ENGINE_COMMON) $(ENGINE_SCRIPTS)/floorplan.tcl $(ENGINE_PIN_ORDER)))
$(eval $(call engine_stamp,scan,$(ENGINE_STAMPS)/floorplan $(ENGINE_COMMON) $(ENGINE_SCRIPTS)/scan.tcl))
$(eval $(call engine_stamp,pdn,$(ENGINE_STAMPS)/scan $(ENGINE_COMMON) $(ENGINE_SCRIPTS)/pdn.tcl))
$(eval $(call engine_stamp,place,$(ENGINE_STAMPS)/pdn $(ENGINE_COMMON) $(ENGINE_CONSTRAINTS) $(ENGINE_SCRIPTS)/place.tcl $(ENGINE_SCRIPTS)/scan_stitch.tcl $(ENGINE_SCRIPTS)/timing_report.tcl))
$(eval $(call engine_stamp,cts,$(ENGINE_STAMPS)/place $(ENGINE_CORNER_COMMON) $(ENGINE_MODE_CONSTRAINTS) $(ENGINE_SCRIPTS)/cts.tcl $(ENGINE_SCRIPTS)/hold.tcl $(ENGINE_SCRIPTS)/clock_latency.tcl))
$(eval $(call engine_stamp,grt,$(ENGINE_STAMPS)/cts $(ENGINE_CORNER_COMMON) $(ENGINE_MODE_CONSTRAINTS) $(ENGINE_SCRIPTS)/grt.tcl $(ENGINE_SCRIPTS)/hold.tcl flow/scripts/common/global_route.tcl))
$(eval $(call engine_stamp,route,$(ENGINE_STAMPS)/grt $(ENGINE_CORNER_COMMON) $(ENGINE_SCRIPTS)/route.tcl))
$(eval $(call engine_stamp,eco,$(ENGINE_STAMPS)/route $(ENGINE_CORNER_COMMON) $(ENGINE_MODE_CONSTRAINTS) $(ENGINE_SCRIPTS)/eco.tcl flow/scripts/common/detailed_route.tcl))
$(eval $(call engine_stamp,skew,$(ENGINE_STAMPS)/eco $(ENGINE_CORNER_COMMON) $(ENGINE_MODE_CONSTRAINTS) $(ENGINE_SCRIPTS)/skew.tcl flow/scripts/common/detailed_route.tcl))
$(eval $(call engine_stamp,final,$(ENGINE_STAMPS)/skew $(ENGINE_CORNER_COMMON) $(ENGINE_SCRIPTS)/final.tcl))
$(eval $(call engine_stamp,gds,$(ENGINE_STAMPS)/final $(ENGINE_GDS_INPUTS)))
$(foreach stage,cts grt route eco final,$(eval $(call engine_stamp,$(stage)_report,$(ENGINE_STAMPS)/$(stage) $(ENGINE_REPORT_INPUTS))))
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

# Clock tree with setup and hold repair at SS in the functional mode, then
# hold in each other mode and corner, a session each
# $(1) stage, $(2) mode, $(3) corner, $(4) and $(5) databases, $(6) more settings
ENGINE_HOLD = $(call ENGINE_RUN,$(1)_hold_$(2)_$(3),$(ENGINE_ENV) ENGINE_MODE=$(2) ENGINE_CORNER=$(3) \
              ENGINE_HOLD_FROM=$(4) ENGINE_HOLD_TO=$(5) $(6) $(ENGINE_OPENROAD) $(ENGINE_SCRIPTS)/hold.tcl)

$(ENGINE_BUILD)/cts.odb: $(ENGINE_STAMPS)/cts | $(ENGINE_BUILD)/place.odb
	$(call ENGINE_RUN,cts,$(ENGINE_ENV) ENGINE_CORNER=ss $(ENGINE_OPENROAD) $(ENGINE_SCRIPTS)/cts.tcl)
	$(call ENGINE_HOLD,cts,func,ff,cts_1,cts_2)
	$(call ENGINE_HOLD,cts,shift,ff,cts_2,cts_3)
	$(call ENGINE_HOLD,cts,shift,ss,cts_3,cts)

$(ENGINE_BUILD)/grt.odb: $(ENGINE_STAMPS)/grt | $(ENGINE_BUILD)/cts.odb
	$(call ENGINE_RUN,grt,$(ENGINE_ENV) ENGINE_CORNER=ss $(ENGINE_OPENROAD) $(ENGINE_SCRIPTS)/grt.tcl)
	$(call ENGINE_HOLD,grt,func,ff,grt_1,grt_2,ENGINE_INCREMENTAL=1)
	$(call ENGINE_HOLD,grt,shift,ff,grt_2,grt,ENGINE_INCREMENTAL=1)

$(ENGINE_BUILD)/route.odb: $(ENGINE_STAMPS)/route | $(ENGINE_BUILD)/grt.odb
	$(call ENGINE_RUN,route,$(ENGINE_ENV) ENGINE_CORNER=ss $(ENGINE_OPENROAD) $(ENGINE_SCRIPTS)/route.tcl)

# Repair on the routed engine: setup at SS in the functional mode, then
# hold in the shift mode at SS and FF, where the extracted wires still miss
# by a few ps, and setup once more after the hold buffers. The fourth
# session routes every changed net, and a last setup round works from its
# fresh extraction, because the sessions before it read stale or missing
# parasitics on the nets that they changed.
# $(1) mode, $(2) corner, $(3) check, $(4) and $(5) databases, $(6) route or
# not, $(7) SPEF
ENGINE_ECO = $(call ENGINE_RUN,$(5)_$(3)_$(1)_$(2),$(ENGINE_ENV) ENGINE_MODE=$(1) ENGINE_CORNER=$(2) ENGINE_CHECK=$(3) \
             ENGINE_ECO_FROM=$(4) ENGINE_ECO_TO=$(5) ENGINE_ECO_ROUTE=$(6) ENGINE_ECO_SPEF=$(7) \
             $(ENGINE_OPENROAD) $(ENGINE_SCRIPTS)/eco.tcl)

$(ENGINE_BUILD)/eco.odb: $(ENGINE_STAMPS)/eco | $(ENGINE_BUILD)/route.odb
	$(call ENGINE_ECO,func,ss,setup,route,eco_1,0,route)
	$(call ENGINE_ECO,shift,ss,hold,eco_1,eco_2,0,route)
	$(call ENGINE_ECO,shift,ff,hold,eco_2,eco_3,0,route)
	$(call ENGINE_ECO,func,ss,setup,eco_3,eco_4,1,route)
	$(call ENGINE_ECO,func,ss,setup,eco_4,eco,1,eco_4)

# A register that sizing on the extracted layout cannot bring to setup takes a
# clock delay buffer, if its hold and launch slack leave room.
$(ENGINE_BUILD)/skew.odb: $(ENGINE_STAMPS)/skew | $(ENGINE_BUILD)/eco.odb
	$(call ENGINE_RUN,skew,$(ENGINE_ENV) ENGINE_CORNER=ss $(ENGINE_OPENROAD) $(ENGINE_SCRIPTS)/skew.tcl)

$(ENGINE_BUILD)/6_final.odb: $(ENGINE_STAMPS)/final | $(ENGINE_BUILD)/skew.odb
	$(call ENGINE_RUN,final,$(ENGINE_ENV) ENGINE_CORNER=ss $(ENGINE_OPENROAD) $(ENGINE_SCRIPTS)/final.tcl)

$(ENGINE_BUILD)/6_final.gds: $(ENGINE_STAMPS)/gds | $(ENGINE_BUILD)/6_final.odb
	$(ENGINE_PYTHON) $(ENGINE_FLOW_HOME)/util/generate_klayout_tech.py --template $(ENGINE_PLATFORM)/KLayout/asap7.lyt \
	  --output $(ENGINE_BUILD)/klayout.lyt --lef-files $(ENGINE_LEFS) --reference-dir $(ENGINE_BUILD)
	$(call ENGINE_RUN,gds,klayout -zz -rd design_name=det_engine -rd in_def=$(ENGINE_BUILD)/6_final.def \
	  -rd in_files="$(ENGINE_CELL_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$@ \
	  -rd tech_file=$(ENGINE_BUILD)/klayout.lyt -r $(ENGINE_FLOW_HOME)/util/def2stream.py)

# Slack, clock tree and cells of a stage, one session for each mode and
# corner. $(1) database, $(2) stamp
define engine_reports
$(ENGINE_REPORTS)/$(1)_func_ss.txt: $(ENGINE_STAMPS)/$(2)_report | $(ENGINE_BUILD)/$(1).odb
	$$(call ENGINE_RUN,$(1)_func_ss,$(ENGINE_ENV) ENGINE_STAGE=$(1) ENGINE_MODE=func ENGINE_CORNER=ss $(ENGINE_OPENROAD) $(ENGINE_SCRIPTS)/report.tcl)
	$$(call ENGINE_RUN,$(1)_func_ff,$(ENGINE_ENV) ENGINE_STAGE=$(1) ENGINE_MODE=func ENGINE_CORNER=ff $(ENGINE_OPENROAD) $(ENGINE_SCRIPTS)/report.tcl)
	$$(call ENGINE_RUN,$(1)_shift_ss,$(ENGINE_ENV) ENGINE_STAGE=$(1) ENGINE_MODE=shift ENGINE_CORNER=ss $(ENGINE_OPENROAD) $(ENGINE_SCRIPTS)/report.tcl)
	$$(call ENGINE_RUN,$(1)_shift_ff,$(ENGINE_ENV) ENGINE_STAGE=$(1) ENGINE_MODE=shift ENGINE_CORNER=ff $(ENGINE_OPENROAD) $(ENGINE_SCRIPTS)/report.tcl)
endef
$(eval $(call engine_reports,cts,cts))
$(eval $(call engine_reports,grt,grt))
$(eval $(call engine_reports,route,route))
$(eval $(call engine_reports,eco,eco))
$(eval $(call engine_reports,6_final,final))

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
.PHONY: det_engine_cts det_engine_grt det_engine_route det_engine_eco det_engine_final
.PHONY: det_engine_views det_engine_image
det_engine_synth:     $(ENGINE_BUILD)/synth.v
det_engine_floorplan: $(ENGINE_BUILD)/floorplan.odb
det_engine_scan:      $(ENGINE_BUILD)/scan.odb
det_engine_pdn:       $(ENGINE_BUILD)/pdn.odb
det_engine_place:     $(ENGINE_BUILD)/place.odb
det_engine_cts:       $(ENGINE_BUILD)/cts.odb $(ENGINE_REPORTS)/cts_func_ss.txt
det_engine_grt:       $(ENGINE_BUILD)/grt.odb $(ENGINE_REPORTS)/grt_func_ss.txt
det_engine_route:     $(ENGINE_BUILD)/route.odb $(ENGINE_REPORTS)/route_func_ss.txt
det_engine_eco:       $(ENGINE_BUILD)/eco.odb $(ENGINE_REPORTS)/eco_func_ss.txt
det_engine_final:     $(ENGINE_BUILD)/6_final.odb $(ENGINE_BUILD)/6_final.gds $(ENGINE_REPORTS)/6_final_func_ss.txt
det_engine_views:     $(ENGINE_VIEW_FILES)
det_engine_image:     $(ENGINE_VIEWS)/det_engine_place.png

# Floorplan and scan targets on the placed engine
det_engine_check: $(ENGINE_BUILD)/place.odb
	$(ENGINE_ENV) ENGINE_ODB=$(ENGINE_BUILD)/place.odb $(ENGINE_OPENROAD) tests/check_floorplan.tcl
