# ---------------------------------------------------------------------------
# final.tcl : engine fill, final database, netlist and SPEF
# ---------------------------------------------------------------------------

source [file dirname [info script]]/corner.tcl
set build $::env(ENGINE_BUILD)

read_db $build/skew.odb

# ============================================================================
#  Fill
# ============================================================================
# Filler cells only: decap cells placed after routing can break spacing to
# the signal wires on M1. Each gap takes fillers of its neighbours' threshold.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# ============================================================================
#  Final database and hand-off files
# ============================================================================
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $build/6_final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $engine_platform_dir/rcx_patterns.rules
write_spef $build/6_final.spef
