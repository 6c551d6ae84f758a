# ---------------------------------------------------------------------------
# ceanothus_det.mk : top-level stages from synthesis to placement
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
TOP_THREADS   := 8

# Engine views from the engine's view stage. Each can be pointed elsewhere on
# the command line, for instance at an abstract of the planned size.
TOP_ENGINE_LEF      ?= $(CURDIR)/build/det_engine/views/det_engine.lef
TOP_ENGINE_LIB_SLOW ?= $(CURDIR)/build/det_engine/views/det_engine_func_ss.lib

TOP_ENV := env TOP_SETTINGS=$(TOP_SETTINGS) TOP_BUILD=$(TOP_BUILD) TOP_THREADS=$(TOP_THREADS) \
           TOP_ENGINE_LEF=$(TOP_ENGINE_LEF) TOP_ENGINE_LIB_SLOW=$(TOP_ENGINE_LIB_SLOW)
TOP_OPENROAD := openroad -exit -no_init -no_splash -threads $(TOP_THREADS)
TOP_TIME      = /usr/bin/time -f "$(1) %e s" -a -o $(TOP_LOGS)/run_times.txt
TOP_PYTHON   := $(or $(PYTHON_EXE),python3)

# ============================================================================
#  Inputs
# ============================================================================
TOP_RTL := $(sort $(wildcard rtl/top/*.sv rtl/lib/*.sv rtl/engine/*.sv))
TOP_CONSTRAINTS := constraints/ceanothus_det.sdc /opt/signoff/sdc.tcl
TOP_COMMON := $(TOP_SETTINGS) $(TOP_SCRIPTS)/setup.tcl
TOP_VIEWS := $(TOP_ENGINE_LEF) $(TOP_ENGINE_LIB_SLOW)

# The platform overwrites DONT_USE_CELLS, so the list goes on make's command
# line. DFFHQx4 and DFFLQx4 have no scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*
TOP_ORFS     := $(TOP_BUILD)/orfs
TOP_SYNTH    := $(MAKE) -C $(TOP_FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/ceanothus_det/config.mk \
                WORK_HOME=$(TOP_ORFS) NUM_CORES=$(TOP_THREADS) \
                ENGINE_LIB_SLOW='$(TOP_ENGINE_LIB_SLOW)' \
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

$(eval $(call top_stamp,synth,$(TOP_RTL) flow/ceanothus_det/config.mk $(TOP_CONSTRAINTS) $(TOP_ENGINE_LIB_SLOW),$(TOP_DONT_USE)))
$(eval $(call top_stamp,floorplan,$(TOP_BUILD)/1_synth.v $(TOP_COMMON) $(TOP_SCRIPTS)/floorplan.tcl $(TOP_CONSTRAINTS) $(TOP_VIEWS)))
$(eval $(call top_stamp,pdn,$(TOP_STAMPS)/floorplan $(TOP_COMMON) $(TOP_SCRIPTS)/pdn.tcl))
$(eval $(call top_stamp,place,$(TOP_STAMPS)/pdn $(TOP_COMMON) $(TOP_CONSTRAINTS) $(TOP_SCRIPTS)/place.tcl))
$(eval $(call top_stamp,timing,$(TOP_STAMPS)/place $(TOP_COMMON) $(TOP_CONSTRAINTS) $(TOP_SCRIPTS)/timing.tcl))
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
	@# Before its Liberty view exists the engine is a black box that keeps its
	@# default parameters on every instance, which OpenROAD's reader rejects.
	perl -0pe 's/det_engine #\((?:[^()]|\([^()]*\))*\)/det_engine/g' \
	  $(TOP_ORFS)/results/asap7/ceanothus_det/base/1_2_yosys.v > $@
	cp $(TOP_ORFS)/reports/asap7/ceanothus_det/base/synth_stat.txt $(TOP_BUILD)/reports/synth_stat.txt

$(TOP_BUILD)/2_floorplan.odb: $(TOP_STAMPS)/floorplan
	$(call TOP_TIME,floorplan) $(TOP_ENV) $(TOP_OPENROAD) $(TOP_SCRIPTS)/floorplan.tcl > $(TOP_LOGS)/2_floorplan.log 2>&1 || { rm -f $@; tail -30 $(TOP_LOGS)/2_floorplan.log; exit 1; }

$(TOP_BUILD)/3_pdn.odb: $(TOP_STAMPS)/pdn | $(TOP_BUILD)/2_floorplan.odb
	$(call TOP_TIME,pdn) $(TOP_ENV) $(TOP_OPENROAD) $(TOP_SCRIPTS)/pdn.tcl > $(TOP_LOGS)/3_pdn.log 2>&1 || { rm -f $@; tail -30 $(TOP_LOGS)/3_pdn.log; exit 1; }

$(TOP_BUILD)/4_place.odb: $(TOP_STAMPS)/place | $(TOP_BUILD)/3_pdn.odb
	$(call TOP_TIME,place) $(TOP_ENV) $(TOP_OPENROAD) $(TOP_SCRIPTS)/place.tcl > $(TOP_LOGS)/4_place.log 2>&1 || { rm -f $@; tail -30 $(TOP_LOGS)/4_place.log; exit 1; }

$(TOP_BUILD)/reports/4_place_timing.rpt: $(TOP_STAMPS)/timing | $(TOP_BUILD)/4_place.odb
	$(call TOP_TIME,timing) $(TOP_ENV) $(TOP_OPENROAD) $(TOP_SCRIPTS)/timing.tcl > $(TOP_LOGS)/4_place_timing.log 2>&1 || { tail -30 $(TOP_LOGS)/4_place_timing.log; exit 1; }

$(TOP_BUILD)/ceanothus_det_place.png: $(TOP_STAMPS)/image | $(TOP_BUILD)/4_place.odb
	$(TOP_ENV) $(TOP_PYTHON) $(TOP_SCRIPTS)/image.py > $(TOP_LOGS)/image.log 2>&1 || { tail -30 $(TOP_LOGS)/image.log; exit 1; }

# ============================================================================
#  Targets
# ============================================================================
.PHONY: ceanothus_det_synth ceanothus_det_floorplan ceanothus_det_pdn ceanothus_det_place
.PHONY: ceanothus_det_timing ceanothus_det_image ceanothus_det_cells

ceanothus_det_synth:     $(TOP_BUILD)/1_synth.v
ceanothus_det_floorplan: $(TOP_BUILD)/2_floorplan.odb
ceanothus_det_pdn:       $(TOP_BUILD)/3_pdn.odb
ceanothus_det_place:     $(TOP_BUILD)/4_place.odb
ceanothus_det_timing:    $(TOP_BUILD)/reports/4_place_timing.rpt
ceanothus_det_image:     $(TOP_BUILD)/ceanothus_det_place.png

# Cells of the top alone, without the engines and the banks
ceanothus_det_cells: $(TOP_BUILD)/1_synth.v
	@awk '/ cells$$/ { cells = $$1 } / det_engine$$| fakeregfile_128x64$$/ { cells -= $$1 } END { print "ceanothus_det cells:", cells }' \
	  $(TOP_BUILD)/reports/synth_stat.txt
