# ---------------------------------------------------------------------------
# config.mk : ORFS synthesis settings for the engine partition
# ---------------------------------------------------------------------------

export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)

# ============================================================================
#  Design
# ============================================================================
export DESIGN_NAME          = det_engine
export PLATFORM             = asap7

ENGINE_PACKAGES            := $(sort $(wildcard $(PROJECT_ROOT)/rtl/engine/*_pkg.sv))
ENGINE_MODULES             := $(filter-out $(ENGINE_PACKAGES),$(sort $(wildcard $(PROJECT_ROOT)/rtl/engine/*.sv)))
ENGINE_WRAPPERS            := $(addprefix $(PROJECT_ROOT)/rtl/lib/,clock_gate.sv clock_mux.sv sync_cell.sv)
export VERILOG_FILES       ?= $(ENGINE_PACKAGES) $(ENGINE_MODULES) $(ENGINE_WRAPPERS)
export SYNTH_HDL_FRONTEND   = slang

# The flow SDC sources its mode file, so ORFS cannot read the period from it.
export SDC_FILE             = $(PROJECT_ROOT)/constraints/det_engine.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1111

# ============================================================================
#  Libraries
# ============================================================================
# Synthesis maps at the slow corner; the platform's default is the fast one.
export CORNER               = WC

# The first threshold named gives the flops and the clock buffers.
export ASAP7_USE_VT         = LVT RVT SLVT

# DONT_USE_CELLS is set on make's command line, where it also bars DFFHQx4
# and DFFLQx4: they have no scan twin, and the platform overwrites the list.

# ============================================================================
#  Synthesis
# ============================================================================
# The stock adder map (FAx1, HAxp5) and the generic ABC pass inside synth give
# slow arithmetic at this size, so both are left out and ABC maps for speed.
export ADDER_MAP_FILE      :=
export SYNTH_ARGS           = -noabc
export ABC_AREA             = 0
export SYNTH_HIERARCHICAL   = 0
