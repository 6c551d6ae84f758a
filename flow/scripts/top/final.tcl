# ---------------------------------------------------------------------------
# final.tcl : top fill, final database, DEF, netlist and SPEF
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_db $top_build/6_port.odb

# ============================================================================
#  Fill
# ============================================================================
# Filler cells only, since decap cells placed after routing can break the
# spacing to the signal wires on M1.
filler_placement $top_fill_cells
global_connect
check_placement -verbose

# ============================================================================
#  Views
# ============================================================================
# The DEF feeds the GDS merge, the netlist the hand-off.
write_db $top_build/6_final.odb
write_def $top_build/6_final.def
write_verilog -remove_cells $top_fill_cells $top_build/6_final.v

# ============================================================================
#  Parasitics
# ============================================================================
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $top_platform_dir/rcx_patterns.rules
write_spef $top_build/6_final.spef
