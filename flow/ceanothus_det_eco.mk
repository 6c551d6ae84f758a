# ---------------------------------------------------------------------------
# ceanothus_det_eco.mk : release 1.2 ECO on the routed top
# ---------------------------------------------------------------------------

# ============================================================================
#  Paths and tools
# ============================================================================
# The ECO starts from the release 1.1 top in build/ceanothus_det, which the
# stages of ceanothus_det.mk rebuild from the frozen RTL and scripts. The
# patched sources live in build/eco_source and nowhere else.
ECO_SOURCE   := $(CURDIR)/build/eco_source
ECO_BUILD    := $(CURDIR)/build/ceanothus_det_eco
ECO_STAMPS   := $(ECO_BUILD)/stamps
ECO_LOGS     := $(ECO_BUILD)/logs
ECO_SCRIPTS  := $(CURDIR)/flow/scripts/eco
ECO_THREADS  ?= 8
ECO_OPENROAD := openroad -exit -no_init -no_splash -threads $(ECO_THREADS)
ECO_TIME      = /usr/bin/time -f "$(1) %e s" -a -o $(ECO_LOGS)/run_times.txt

ECO_RTL_PATCHES := $(sort $(wildcard eco/rtl/*.patch))
ECO_TB_PATCHES  := $(sort $(wildcard eco/tb/*.patch))
ECO_RTL_FILES   := $(sort $(wildcard rtl/*/*.sv))
ECO_TB_FILES    := $(sort $(wildcard tb/*.sv))

# A stamp holds the hashes of its stage's inputs, as in ceanothus_det.mk.
# $(1) stamp, $(2) input files, $(3) settings that are not in a file
define eco_stamp
$(ECO_STAMPS)/$(1): $(2) top_always
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "ceanothus_det_eco: $(1) inputs changed"; fi
endef

# ============================================================================
#  Patched sources
# ============================================================================
# rtl/ and tb/ are copied whole and the patches applied in name order. A
# patch that does not apply exactly stops the build.
$(eval $(call eco_stamp,source,$(ECO_RTL_FILES) $(ECO_TB_FILES) $(ECO_RTL_PATCHES) $(ECO_TB_PATCHES)))

$(ECO_SOURCE)/applied: $(ECO_STAMPS)/source
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	for patch in $(ECO_RTL_PATCHES) $(ECO_TB_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(ECO_SOURCE) -p1 --forward --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done
	touch $@

.PHONY: eco-source
eco-source: $(ECO_SOURCE)/applied

# ============================================================================
#  Synthesis of the patched RTL
# ============================================================================
# Same settings as the top's synthesis, on the patched copy. The result is
# the ECO's reference netlist for equivalence, never a layout's start.
ECO_ORFS := $(ECO_BUILD)/orfs
ECO_SYNTH_FILES = $(sort $(wildcard $(ECO_SOURCE)/rtl/engine/*_pkg.sv)) \
                  $(filter-out %_pkg.sv,$(sort $(wildcard $(ECO_SOURCE)/rtl/engine/*.sv))) \
                  $(sort $(wildcard $(ECO_SOURCE)/rtl/lib/*.sv)) $(sort $(wildcard $(ECO_SOURCE)/rtl/top/*.sv))

$(eval $(call eco_stamp,synth,$(ECO_STAMPS)/source flow/ceanothus_det/config.mk $(TOP_CONSTRAINTS),$(TOP_DONT_USE)))

$(ECO_BUILD)/1_synth.v: $(ECO_STAMPS)/synth | $(ECO_SOURCE)/applied
	@mkdir -p $(ECO_LOGS) $(ECO_BUILD)/reports
	rm -rf $(ECO_ORFS)
	$(call ECO_TIME,synth) $(MAKE) -C $(TOP_FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/ceanothus_det/config.mk \
	  WORK_HOME=$(ECO_ORFS) NUM_CORES=$(ECO_THREADS) DONT_USE_CELLS='$(TOP_DONT_USE)' \
	  VERILOG_FILES='$(ECO_SYNTH_FILES)' $(ECO_ORFS)/results/asap7/ceanothus_det/base/1_2_yosys.v \
	  > $(ECO_LOGS)/1_synth.log 2>&1 || { tail -30 $(ECO_LOGS)/1_synth.log; exit 1; }
	perl -0pe 's/det_engine #\((?:[^()]|\([^()]*\))*\)/det_engine/g' \
	  $(ECO_ORFS)/results/asap7/ceanothus_det/base/1_2_yosys.v > $@
	cp $(ECO_ORFS)/reports/asap7/ceanothus_det/base/synth_stat.txt $(ECO_BUILD)/reports/synth_stat.txt

.PHONY: ceanothus_det_eco_synth
ceanothus_det_eco_synth: $(ECO_BUILD)/1_synth.v

# ============================================================================
#  Layout stages
# ============================================================================
ECO_ENV := env TOP_SETTINGS=$(TOP_SETTINGS) TOP_BUILD=$(ECO_BUILD) TOP_THREADS=$(ECO_THREADS) \
           TOP_ENGINE_LEF=$(TOP_ENGINE_LEF) TOP_ENGINE_LIB_SLOW=$(TOP_ENGINE_LIB_SLOW) \
           TOP_ENGINE_LIB_FAST=$(TOP_ENGINE_LIB_FAST) TOP_ENGINE_CLOCK_REPORT=$(TOP_ENGINE_CLOCK_REPORT)
ECO_START := $(TOP_BUILD)/6_final.odb
ECO_START_SPEF := $(TOP_BUILD)/6_final.spef
ECO_COMMON := $(TOP_COMMON) $(TOP_VIEWS) $(TOP_ENGINE_LEF)

$(eval $(call eco_stamp,patch,$(ECO_START) $(ECO_START_SPEF) $(ECO_COMMON) $(TOP_CONSTRAINTS) constraints/ceanothus_det_func.sdc $(ECO_SCRIPTS)/patch.tcl $(ECO_SCRIPTS)/crossing.tcl))
$(eval $(call eco_stamp,route,$(ECO_STAMPS)/patch $(ECO_COMMON) $(ECO_SCRIPTS)/route.tcl flow/scripts/common/detailed_route.tcl))
$(eval $(call eco_stamp,repair,$(ECO_STAMPS)/route $(ECO_COMMON) $(TOP_CONSTRAINTS) $(TOP_MODE_CONSTRAINTS) $(ECO_SCRIPTS)/repair.tcl $(ECO_SCRIPTS)/crossing.tcl $(ECO_SCRIPTS)/route.tcl flow/scripts/common/detailed_route.tcl))
$(eval $(call eco_stamp,final,$(ECO_STAMPS)/repair $(ECO_COMMON) $(ECO_SCRIPTS)/final.tcl))
$(eval $(call eco_stamp,gds,$(ECO_STAMPS)/final $(TOP_ENGINE_LEF) $(TOP_ENGINE_GDS) $(TOP_SCRIPTS)/gds.py))

# $(1) log name, $(2) settings, $(3) script
ECO_RUN = $(call ECO_TIME,$(1)) $(ECO_ENV) $(2) $(ECO_OPENROAD) $(3) > $(ECO_LOGS)/$(1).log 2>&1 \
          || { tail -30 $(ECO_LOGS)/$(1).log; exit 1; }

# The patch: bypass cells at the banks and stage copies at the engines,
# legalized with every release 1.1 cell locked, and routed globally.
$(ECO_BUILD)/7_patch.odb: $(ECO_STAMPS)/patch | $(ECO_START)
	@mkdir -p $(ECO_LOGS) $(ECO_BUILD)/reports
	rm -f $@
	$(call ECO_RUN,7_patch,ECO_START=$(ECO_START) ECO_START_SPEF=$(ECO_START_SPEF),$(ECO_SCRIPTS)/patch.tcl)

$(ECO_BUILD)/7_route.odb: $(ECO_STAMPS)/route | $(ECO_BUILD)/7_patch.odb
	rm -f $@
	$(call ECO_RUN,7_route,ECO_FROM=7_patch ECO_TO=7_route,$(ECO_SCRIPTS)/route.tcl)

# Repair in each mode at each corner, a session each, on the routed patch's
# parasitics, then one detailed route for all of them. A last session reads
# that route's parasitics for slew alone, because the route of the hold
# buffers left input415/A, a write bus input, at 0.3355 ns at SS against
# 0.32 ns (run 20), and the layout is routed once more.
# The first session repairs slew and capacitance with the flow constraints,
# which leave test_mode free.
ECO_REPAIR = $(call ECO_RUN,$(4),TOP_MODE=$(1) TOP_CORNERS=$(2) ECO_FROM=$(3) ECO_TO=$(4) ECO_SPEF=$(5),$(ECO_SCRIPTS)/repair.tcl)

$(ECO_BUILD)/7_eco.odb: $(ECO_STAMPS)/repair | $(ECO_BUILD)/7_route.odb
	rm -f $@
	$(call ECO_REPAIR,flow,slow,7_route,7_repair_1,7_route)
	$(call ECO_REPAIR,func,slow,7_repair_1,7_repair_2,7_route)
	$(call ECO_REPAIR,shift,slow,7_repair_2,7_repair_3,7_route)
	$(call ECO_REPAIR,func,fast,7_repair_3,7_repair_4,7_route)
	$(call ECO_REPAIR,shift,fast,7_repair_4,7_repair_5,7_route)
	$(call ECO_RUN,7_eco_1,ECO_FROM=7_repair_5 ECO_TO=7_eco_1,$(ECO_SCRIPTS)/route.tcl)
	$(call ECO_REPAIR,flow,slow,7_eco_1,7_repair_6,7_eco_1)
	$(call ECO_RUN,7_eco,ECO_FROM=7_repair_6 ECO_TO=7_eco,$(ECO_SCRIPTS)/route.tcl)

$(ECO_BUILD)/6_final.odb: $(ECO_STAMPS)/final | $(ECO_BUILD)/7_eco.odb
	rm -f $@
	$(call ECO_RUN,6_final,ECO_FROM=7_eco,$(ECO_SCRIPTS)/final.tcl)

$(ECO_BUILD)/6_final.gds: $(ECO_STAMPS)/gds | $(ECO_BUILD)/6_final.odb
	$(call ECO_TIME,gds) $(ECO_ENV) TOP_ENGINE_GDS=$(TOP_ENGINE_GDS) $(TOP_PYTHON) $(TOP_SCRIPTS)/gds.py \
	  > $(ECO_LOGS)/6_gds.log 2>&1 || { rm -f $@; tail -30 $(ECO_LOGS)/6_gds.log; exit 1; }

.PHONY: ceanothus_det_eco_patch ceanothus_det_eco_route ceanothus_det_eco_repair ceanothus_det_eco_final
ceanothus_det_eco_patch:  $(ECO_BUILD)/7_patch.odb
ceanothus_det_eco_route:  $(ECO_BUILD)/7_route.odb
ceanothus_det_eco_repair: $(ECO_BUILD)/7_eco.odb
ceanothus_det_eco_final:  $(ECO_BUILD)/1_synth.v $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.gds
