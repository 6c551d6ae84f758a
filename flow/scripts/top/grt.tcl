# ---------------------------------------------------------------------------
# grt.tcl : top global route and repair on routed parasitics
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. common global_route.tcl]

read_db $top_build/5_cts.odb
set ::clock_tree_built 1
read_sdc $top_sdc
top_wire_rc
set_dont_use $top_dont_use
set_propagated_clock [all_clocks]

# ============================================================================
#  Global route
# ============================================================================
set_routing_layers -signal $top_min_layer-$top_max_layer -clock $top_min_clock_layer-$top_max_layer
set_global_routing_layer_adjustment $top_min_layer-$top_max_layer $top_layer_adjustment
global_route -congestion_iterations 50 -congestion_report_file $top_build/reports/6_grt_congestion.rpt -verbose

# ============================================================================
#  Repair on routed parasitics
# ============================================================================
# The routed nets are longer than the placement estimate, so setup, then
# hold at SS, are repaired again. The router then takes up only the changed
# nets. Hold at FF is repaired on the extracted layout after routing.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin $top_hold_margin -max_buffer_percent 10
detailed_placement
end_incremental_route -congestion_report_file $top_build/reports/6_grt_congestion_final.rpt
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_db $top_build/6_grt.odb
