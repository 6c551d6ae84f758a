# ---------------------------------------------------------------------------
# grt.tcl : engine global routing and repair on its wires
# ---------------------------------------------------------------------------

source [file dirname [info script]]/corner.tcl
source [file join [file dirname [info script]] .. common global_route.tcl]
set build $::env(ENGINE_BUILD)
set reports $::env(ENGINE_REPORTS)

read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc [file dirname $::env(ENGINE_SDC)]/det_engine_func.sdc
source $engine_platform_dir/setRC.tcl
set_dont_use $engine_dont_use
unset_dont_use [get_lib_cells {SDFHx2_* SDFHx3_* SDFHx4_*}]
set_max_fanout $engine_max_fanout [current_design]
set_propagated_clock [all_clocks]

# ============================================================================
#  Global routing
# ============================================================================
# Signals on M2 to M6, the tree on M4 to M6. A quarter of each layer's
# tracks is held back for pin access and the router's detours, as the
# platform does.
set_routing_layers -signal $engine_min_layer-$engine_max_layer -clock $engine_min_clock_layer-$engine_max_layer
set_global_routing_layer_adjustment $engine_min_layer-$engine_max_layer 0.25
global_route -congestion_report_file $reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing

# ============================================================================
#  Repair on global routes
# ============================================================================
# Setup and hold at SS in the functional mode. Hold at FF and in the shift
# mode follows in sessions of their own.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 6
global_connect
detailed_placement
end_incremental_route -congestion_report_file $reports/grt_congestion_repair.rpt
check_placement -verbose
write_db $build/grt_1.odb
