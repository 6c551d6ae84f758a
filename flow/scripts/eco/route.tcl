# ---------------------------------------------------------------------------
# route.tcl : detailed route and extraction of an ECO database
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. top setup.tcl]

set from $::env(ECO_FROM)
set to $::env(ECO_TO)
read_db $top_build/$from.odb
set block [ord::get_db_block]

set_routing_layers -signal $top_min_layer-$top_max_layer -clock $top_min_clock_layer-$top_max_layer
source [file join [file dirname [info script]] .. common detailed_route.tcl]
route_with_retry $block $top_build/logs/${to}_detailed_route.txt $top_build/reports/${to}_drc.rpt
write_db $top_build/$to.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $top_platform_dir/rcx_patterns.rules
write_spef $top_build/$to.spef
