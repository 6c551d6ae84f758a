# ---------------------------------------------------------------------------
# ceanothus_det.mk : top-level stages from synthesis to GDS
# ---------------------------------------------------------------------------

# ============================================================================
#  Paths and tools
# ============================================================================
TOP_BUILD     := $(CURDIR)/build/ceanothus_det
TOP_STAMPS    := $(TOP_BUILD)/stamps
TOP_LOGS      := $(TOP_BUILD)/logs
TOP_SCRIPTS   := $(CURDIR)/flow/scripts/top
TOP_SETTINGS  := $(CURDIR)/flow/ceanothus_det/settings.tcl
TOP_FLOW_HOME := $(or $(FLOW_HOME),/opt/orfs/flow)
TOP_THREADS   ?= 8

# Engine views from the engine's view stage. Each can be pointed elsewhere on
# the command line, for instance at an abstract of the planned size.
TOP_ENGINE_LEF      ?= $(CURDIR)/build/det_engine/views/det_engine.lef
TOP_ENGINE_LIB_SLOW ?= $(CURDIR)/build/det_engine/views/det_engine_func_ss.lib
TOP_ENGINE_LIB_FAST ?= $(CURDIR)/build/det_engine/views/det_engine_func_ff.lib
TOP_ENGINE_GDS      ?= $(CURDIR)/build/det_engine/6_final.gds
TOP_ENGINE_CLOCK_REPORT ?= $(CURDIR)/build/det_engine/reports/6_final_func_ss.txt

TOP_ENV := env TOP_SETTINGS=$(TOP_SETTINGS) TOP_BUILD=$(TOP_BUILD) TOP_THREADS=$(TOP_THREADS) \
           TOP_ENGINE_LEF=$(TOP_ENGINE_LEF) TOP_ENGINE_LIB_SLOW=$(TOP_ENGINE_LIB_SLOW) \
           TOP_ENGINE_LIB_FAST=$(TOP_ENGINE_LIB_FAST) TOP_ENGINE_CLOCK_REPORT=$(TOP_ENGINE_CLOCK_REPORT)
TOP_OPENROAD := openroad -exit -no_init -no_splash -threads $(TOP_THREADS)
TOP_TIME      = /usr/bin/time -f "$(1) %e s" -a -o $(TOP_LOGS)/run_times.txt
TOP_PYTHON   := $(or $(PYTHON_EXE),python3)

# ============================================================================
#  Inputs
# ============================================================================
TOP_RTL := $(sort $(wildcard rtl/top/*.sv rtl/lib/*.sv rtl/engine/*.sv))
TOP_CONSTRAINTS := constraints/ceanothus_det_flow.sdc constraints/ceanothus_det.sdc constraints/ceanothus_det_engines.sdc /opt/signoff/sdc.tcl
TOP_MODE_CONSTRAINTS := constraints/ceanothus_det_func.sdc constraints/ceanothus_det_shift.sdc
TOP_COMMON := $(TOP_SETTINGS) $(TOP_SCRIPTS)/setup.tcl
TOP_PIN_ORDER := flow/pins/ceanothus_det.pins flow/pins/det_engine.pins flow/scripts/common/pin_order.tcl
TOP_VIEWS := $(TOP_ENGINE_LIB_SLOW) $(TOP_ENGINE_LIB_FAST)

# The platform overwrites DONT_USE_CELLS, so the list goes on make's command
# line. DFFHQx4 and DFFLQx4 have no scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*
TOP_ORFS     := $(TOP_BUILD)/orfs
TOP_SYNTH    := $(MAKE) -C $(TOP_FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/ceanothus_det/config.mk \
                WORK_HOME=$(TOP_ORFS) NUM_CORES=$(TOP_THREADS) \
                DONT_USE_CELLS='$(TOP_DONT_USE)' \
                $(TOP_ORFS)/results/asap7/ceanothus_det/base/1_2_yosys.v

# ============================================================================
#  Content stamps
# ============================================================================
# A stamp holds the hashes of its stage's inputs and is rewritten only when
# one of them changes, so a stage reruns on new content and never on a date.
# $(1) stamp, $(2) input files, $(3) settings that are not in a file
define top_stamp
$(TOP_STAMPS)/$(1): $(2) top_always
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "ceanothus_det: $(1) inputs changed"; fi
endef

.PHONY: top_always
top_always:

$(eval $(call top_stamp,synth,$(TOP_RTL) flow/ceanothus_det/config.mk $(TOP_CONSTRAINTS),$(TOP_DONT_USE)))
$(eval $(call top_stamp,floorplan,$(TOP_BUILD)/1_synth.v $(TOP_COMMON) $(TOP_SCRIPTS)/floorplan.tcl $(TOP_CONSTRAINTS) $(TOP_ENGINE_LEF) $(TOP_PIN_ORDER)))
$(eval $(call top_stamp,scan,$(TOP_STAMPS)/floorplan $(TOP_COMMON) $(TOP_SCRIPTS)/scan.tcl))
$(eval $(call top_stamp,pdn,$(TOP_STAMPS)/scan $(TOP_COMMON) $(TOP_SCRIPTS)/pdn.tcl))
$(eval $(call top_stamp,place,$(TOP_STAMPS)/pdn $(TOP_COMMON) $(TOP_CONSTRAINTS) $(TOP_VIEWS) $(TOP_SCRIPTS)/place.tcl $(TOP_SCRIPTS)/scan_stitch.tcl))
$(eval $(call top_stamp,cts,$(TOP_STAMPS)/place $(TOP_COMMON) $(TOP_CONSTRAINTS) $(TOP_MODE_CONSTRAINTS) $(TOP_VIEWS) $(TOP_ENGINE_CLOCK_REPORT) $(TOP_SCRIPTS)/cts.tcl $(TOP_SCRIPTS)/clock_report.tcl $(TOP_SCRIPTS)/hold.tcl))
$(eval $(call top_stamp,grt,$(TOP_STAMPS)/cts $(TOP_COMMON) $(TOP_CONSTRAINTS) $(TOP_SCRIPTS)/grt.tcl flow/scripts/common/global_route.tcl))
$(eval $(call top_stamp,route,$(TOP_STAMPS)/grt $(TOP_COMMON) $(TOP_SCRIPTS)/route.tcl))
$(eval $(call top_stamp,eco,$(TOP_STAMPS)/route $(TOP_COMMON) $(TOP_CONSTRAINTS) $(TOP_MODE_CONSTRAINTS) $(TOP_VIEWS) $(TOP_SCRIPTS)/extract.tcl $(TOP_SCRIPTS)/eco.tcl $(TOP_SCRIPTS)/eco_cells.tcl flow/scripts/common/detailed_route.tcl))
$(eval $(call top_stamp,slew,$(TOP_STAMPS)/eco $(TOP_COMMON) $(TOP_CONSTRAINTS) $(TOP_MODE_CONSTRAINTS) $(TOP_VIEWS) $(TOP_SCRIPTS)/slew.tcl $(TOP_SCRIPTS)/eco_cells.tcl flow/scripts/common/detailed_route.tcl))
$(eval $(call top_stamp,port,$(TOP_STAMPS)/slew $(TOP_COMMON) $(TOP_CONSTRAINTS) $(TOP_MODE_CONSTRAINTS) $(TOP_VIEWS) $(TOP_SCRIPTS)/port_skew.tcl $(TOP_SCRIPTS)/eco_cells.tcl flow/scripts/common/detailed_route.tcl))
$(eval $(call top_stamp,final,$(TOP_STAMPS)/port $(TOP_COMMON) $(TOP_SCRIPTS)/final.tcl))
$(eval $(call top_stamp,gds,$(TOP_STAMPS)/final $(TOP_ENGINE_LEF) $(TOP_ENGINE_GDS) $(TOP_SCRIPTS)/gds.py))
$(eval $(call top_stamp,timing,$(TOP_STAMPS)/place $(TOP_COMMON) $(TOP_CONSTRAINTS) $(TOP_SCRIPTS)/timing.tcl))
$(foreach stage,5_cts 6_eco 6_final,$(eval $(call top_stamp,timing_$(stage),$(TOP_STAMPS)/$(word 2,$(subst _, ,$(stage))) $(TOP_COMMON) $(TOP_CONSTRAINTS) $(TOP_MODE_CONSTRAINTS) $(TOP_SCRIPTS)/timing.tcl $(TOP_SCRIPTS)/clock_report.tcl)))
$(eval $(call top_stamp,image,$(TOP_STAMPS)/place $(TOP_SCRIPTS)/image.py))

# ============================================================================
#  Stages
# ============================================================================
# Each stage depends on its stamp, and only in order on the stage before, so
# that a rebuilt database whose inputs kept their content changes nothing.
# Synthesis runs ORFS in a fresh work folder, since ORFS itself goes by dates.
$(TOP_BUILD)/1_synth.v: $(TOP_STAMPS)/synth
	@mkdir -p $(TOP_LOGS) $(TOP_BUILD)/reports
	rm -rf $(TOP_ORFS)
	$(call TOP_TIME,synth) $(TOP_SYNTH) > $(TOP_LOGS)/1_synth.log 2>&1 || { tail -30 $(TOP_LOGS)/1_synth.log; exit 1; }
	@# The engine is a black box that keeps its default parameters on every
	@# instance, which OpenROAD's reader rejects.
	perl -0pe 's/det_engine #\((?:[^()]|\([^()]*\))*\)/det_engine/g' \
	  $(TOP_ORFS)/results/asap7/ceanothus_det/base/1_2_yosys.v > $@
	cp $(TOP_ORFS)/reports/asap7/ceanothus_det/base/synth_stat.txt $(TOP_BUILD)/reports/synth_stat.txt

$(TOP_BUILD)/2_floorplan.odb: $(TOP_STAMPS)/floorplan
	$(call TOP_TIME,floorplan) $(TOP_ENV) $(TOP_OPENROAD) $(TOP_SCRIPTS)/floorplan.tcl > $(TOP_LOGS)/2_floorplan.log 2>&1 || { rm -f $@; tail -30 $(TOP_LOGS)/2_floorplan.log; exit 1; }

$(TOP_BUILD)/2_scan.odb: $(TOP_STAMPS)/scan | $(TOP_BUILD)/2_floorplan.odb
	$(call TOP_TIME,scan) $(TOP_ENV) $(TOP_OPENROAD) $(TOP_SCRIPTS)/scan.tcl > $(TOP_LOGS)/2_scan.log 2>&1 || { rm -f $@; tail -30 $(TOP_LOGS)/2_scan.log; exit 1; }

$(TOP_BUILD)/3_pdn.odb: $(TOP_STAMPS)/pdn | $(TOP_BUILD)/2_scan.odb
	$(call TOP_TIME,pdn) $(TOP_ENV) $(TOP_OPENROAD) $(TOP_SCRIPTS)/pdn.tcl > $(TOP_LOGS)/3_pdn.log 2>&1 || { rm -f $@; tail -30 $(TOP_LOGS)/3_pdn.log; exit 1; }

$(TOP_BUILD)/4_place.odb: $(TOP_STAMPS)/place | $(TOP_BUILD)/3_pdn.odb
	$(call TOP_TIME,place) $(TOP_ENV) $(TOP_OPENROAD) $(TOP_SCRIPTS)/place.tcl > $(TOP_LOGS)/4_place.log 2>&1 || { rm -f $@; tail -30 $(TOP_LOGS)/4_place.log; exit 1; }

# Clock trees and setup repair in a slow session, then hold repair in each
# sign-off mode at each corner, a session each, so that no session mixes the
# corners' clock latencies or the modes' case analysis.
TOP_HOLD_STEPS := func_slow shift_slow func_fast shift_fast
$(TOP_BUILD)/5_cts.odb: $(TOP_STAMPS)/cts | $(TOP_BUILD)/4_place.odb
	$(call TOP_TIME,cts) $(TOP_ENV) TOP_CORNERS=slow $(TOP_OPENROAD) $(TOP_SCRIPTS)/cts.tcl > $(TOP_LOGS)/5_cts.log 2>&1 || { rm -f $@; tail -30 $(TOP_LOGS)/5_cts.log; exit 1; }
	input=5_cts_slow; for step in $(TOP_HOLD_STEPS); do \
	  $(call TOP_TIME,hold_$$step) $(TOP_ENV) TOP_MODE=$${step%_*} TOP_CORNERS=$${step#*_} TOP_HOLD_INPUT=$$input TOP_HOLD_OUTPUT=5_hold_$$step \
	    $(TOP_OPENROAD) $(TOP_SCRIPTS)/hold.tcl > $(TOP_LOGS)/5_hold_$$step.log 2>&1 || { rm -f $@; tail -30 $(TOP_LOGS)/5_hold_$$step.log; exit 1; }; \
	  input=5_hold_$$step; \
	done
	cp $(TOP_BUILD)/5_hold_shift_fast.odb $@

$(TOP_BUILD)/6_grt.odb: $(TOP_STAMPS)/grt | $(TOP_BUILD)/5_cts.odb
	$(call TOP_TIME,grt) $(TOP_ENV) $(TOP_OPENROAD) $(TOP_SCRIPTS)/grt.tcl > $(TOP_LOGS)/6_grt.log 2>&1 || { rm -f $@; tail -30 $(TOP_LOGS)/6_grt.log; exit 1; }

$(TOP_BUILD)/6_route.odb: $(TOP_STAMPS)/route | $(TOP_BUILD)/6_grt.odb
	$(call TOP_TIME,route) $(TOP_ENV) $(TOP_OPENROAD) $(TOP_SCRIPTS)/route.tcl > $(TOP_LOGS)/6_route.log 2>&1 || { rm -f $@; tail -30 $(TOP_LOGS)/6_route.log; exit 1; }

# Repair on the routed layout, a session for each mode and corner as before
# the route. Slew is repaired at SS, hold at both corners. Only the last
# session routes, so every session reads the routed layout's SPEF, stale on
# the nets that the sessions before it changed.
# A second round works from the first one's extraction, because the new
# cells' nets were repaired on wire load models and the first round left
# hold misses of up to 9 ps. A third works from the second's, because the
# second's own routing left one FF hold miss of 11.1 ps and a net over the
# slew limit that its sessions had not seen (run 12).
# $(1) mode, $(2) corner, $(3) and $(4) databases, $(5) route or not, $(6) SPEF
TOP_ECO = $(call TOP_TIME,eco_$(1)_$(2)) $(TOP_ENV) TOP_MODE=$(1) TOP_CORNERS=$(2) TOP_ECO_FROM=$(3) TOP_ECO_TO=$(4) \
          TOP_ECO_ROUTE=$(5) TOP_ECO_SPEF=$(6) $(TOP_OPENROAD) $(TOP_SCRIPTS)/eco.tcl \
          > $(TOP_LOGS)/$(4)_$(1)_$(2).log 2>&1 || { rm -f $(TOP_BUILD)/6_eco.odb; tail -30 $(TOP_LOGS)/$(4)_$(1)_$(2).log; exit 1; }

$(TOP_BUILD)/6_eco.odb: $(TOP_STAMPS)/eco | $(TOP_BUILD)/6_route.odb
	$(call TOP_TIME,eco_extract) $(TOP_ENV) TOP_EXTRACT=6_route $(TOP_OPENROAD) $(TOP_SCRIPTS)/extract.tcl > $(TOP_LOGS)/6_eco_extract.log 2>&1 \
	  || { rm -f $(TOP_BUILD)/6_route.spef; tail -30 $(TOP_LOGS)/6_eco_extract.log; exit 1; }
	$(call TOP_ECO,func,slow,6_route,6_eco_1,0,6_route)
	$(call TOP_ECO,shift,slow,6_eco_1,6_eco_2,0,6_route)
	$(call TOP_ECO,func,fast,6_eco_2,6_eco_3,0,6_route)
	$(call TOP_ECO,shift,fast,6_eco_3,6_eco_4,1,6_route)
	$(call TOP_ECO,func,slow,6_eco_4,6_eco_5,0,6_eco_4)
	$(call TOP_ECO,shift,slow,6_eco_5,6_eco_6,0,6_eco_4)
	$(call TOP_ECO,func,fast,6_eco_6,6_eco_7,0,6_eco_4)
	$(call TOP_ECO,shift,fast,6_eco_7,6_eco_8,1,6_eco_4)
	$(call TOP_ECO,func,slow,6_eco_8,6_eco_9,0,6_eco_8)
	$(call TOP_ECO,shift,slow,6_eco_9,6_eco_10,0,6_eco_8)
	$(call TOP_ECO,func,fast,6_eco_10,6_eco_11,0,6_eco_8)
	$(call TOP_ECO,shift,fast,6_eco_11,6_eco,1,6_eco_8)

# The last round's route changes nets after its slew session has read their
# parasitics, so a last stage repairs slew from that route's own SPEF. Run
# 22 left input406/A at 0.391 ns against 0.32 ns at SS without it.
$(TOP_BUILD)/6_slew.odb: $(TOP_STAMPS)/slew | $(TOP_BUILD)/6_eco.odb
	$(call TOP_TIME,slew) $(TOP_ENV) TOP_MODE=func TOP_CORNERS=slow $(TOP_OPENROAD) $(TOP_SCRIPTS)/slew.tcl \
	  > $(TOP_LOGS)/6_slew.log 2>&1 || { rm -f $(TOP_BUILD)/6_slew.odb; tail -30 $(TOP_LOGS)/6_slew.log; exit 1; }

# A register on a clk_ch port path that the eco stage's clock buffer made
# late is hung on its leaf buffer again (run 24: 56.8 ps past the port
# registers' mean at SS, against at most 55.55 ps).
$(TOP_BUILD)/6_port.odb: $(TOP_STAMPS)/port | $(TOP_BUILD)/6_slew.odb
	$(call TOP_TIME,port) $(TOP_ENV) TOP_MODE=func TOP_CORNERS=slow $(TOP_OPENROAD) $(TOP_SCRIPTS)/port_skew.tcl \
	  > $(TOP_LOGS)/6_port.log 2>&1 || { rm -f $(TOP_BUILD)/6_port.odb; tail -30 $(TOP_LOGS)/6_port.log; exit 1; }

$(TOP_BUILD)/6_final.odb: $(TOP_STAMPS)/final | $(TOP_BUILD)/6_port.odb
	$(call TOP_TIME,final) $(TOP_ENV) $(TOP_OPENROAD) $(TOP_SCRIPTS)/final.tcl > $(TOP_LOGS)/6_final.log 2>&1 || { rm -f $@; tail -30 $(TOP_LOGS)/6_final.log; exit 1; }

$(TOP_BUILD)/6_final.gds: $(TOP_STAMPS)/gds | $(TOP_BUILD)/6_final.odb
	$(call TOP_TIME,gds) $(TOP_ENV) TOP_ENGINE_GDS=$(TOP_ENGINE_GDS) $(TOP_PYTHON) $(TOP_SCRIPTS)/gds.py > $(TOP_LOGS)/6_gds.log 2>&1 || { rm -f $@; tail -30 $(TOP_LOGS)/6_gds.log; exit 1; }

# Timing reports, one session for each corner
$(TOP_BUILD)/reports/4_place_timing.rpt: $(TOP_STAMPS)/timing | $(TOP_BUILD)/4_place.odb
	$(call TOP_TIME,timing) $(TOP_ENV) TOP_STAGE=4_place $(TOP_OPENROAD) $(TOP_SCRIPTS)/timing.tcl > $(TOP_LOGS)/4_place_timing.log 2>&1 || { tail -30 $(TOP_LOGS)/4_place_timing.log; exit 1; }

$(TOP_BUILD)/reports/%_timing.rpt: $(TOP_STAMPS)/timing_% | $(TOP_BUILD)/%.odb
	for mode in func shift; do for corner in slow fast; do \
	  $(TOP_ENV) TOP_STAGE=$* TOP_MODE=$$mode TOP_CORNERS=$$corner $(TOP_OPENROAD) $(TOP_SCRIPTS)/timing.tcl \
	    > $(TOP_LOGS)/$*_timing_$${mode}_$$corner.log 2>&1 || { tail -30 $(TOP_LOGS)/$*_timing_$${mode}_$$corner.log; exit 1; }; \
	done; done
	cat $(foreach mode,func shift,$(foreach corner,slow fast,$(TOP_BUILD)/reports/$*_timing_$(mode)_$(corner).rpt)) > $@

$(TOP_BUILD)/ceanothus_det_place.png: $(TOP_STAMPS)/image | $(TOP_BUILD)/4_place.odb
	$(TOP_ENV) $(TOP_PYTHON) $(TOP_SCRIPTS)/image.py > $(TOP_LOGS)/image.log 2>&1 || { tail -30 $(TOP_LOGS)/image.log; exit 1; }

# ============================================================================
#  Targets
# ============================================================================
.PHONY: ceanothus_det_synth ceanothus_det_floorplan ceanothus_det_scan ceanothus_det_pdn ceanothus_det_place
.PHONY: ceanothus_det_cts ceanothus_det_grt ceanothus_det_route ceanothus_det_eco ceanothus_det_final
.PHONY: ceanothus_det_timing ceanothus_det_image ceanothus_det_cells

ceanothus_det_synth:     $(TOP_BUILD)/1_synth.v
ceanothus_det_floorplan: $(TOP_BUILD)/2_floorplan.odb
ceanothus_det_scan:      $(TOP_BUILD)/2_scan.odb
ceanothus_det_pdn:       $(TOP_BUILD)/3_pdn.odb
ceanothus_det_place:     $(TOP_BUILD)/4_place.odb
ceanothus_det_cts:       $(TOP_BUILD)/5_cts.odb $(TOP_BUILD)/reports/5_cts_timing.rpt
ceanothus_det_grt:       $(TOP_BUILD)/6_grt.odb
ceanothus_det_route:     $(TOP_BUILD)/6_route.odb
ceanothus_det_eco:       $(TOP_BUILD)/6_eco.odb $(TOP_BUILD)/reports/6_eco_timing.rpt
ceanothus_det_final:     $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.gds $(TOP_BUILD)/reports/6_final_timing.rpt
ceanothus_det_timing:    $(TOP_BUILD)/reports/4_place_timing.rpt
ceanothus_det_image:     $(TOP_BUILD)/ceanothus_det_place.png

# Cells of the top alone, without the engines and the banks
ceanothus_det_cells: $(TOP_BUILD)/1_synth.v
	@awk '/ cells$$/ { cells = $$1 } / det_engine$$| fakeregfile_128x64$$/ { cells -= $$1 } END { print "ceanothus_det cells:", cells }' \
	  $(TOP_BUILD)/reports/synth_stat.txt
