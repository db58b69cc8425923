# ============================================================================
# global_route.tcl  Trial global route with the congestion map
# ============================================================================

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common.tcl

set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# A trial: the route is kept with its overflow, which the map shows
global_route -allow_congestion \
    -congestion_iterations $route_iterations \
    -congestion_report_file $report_dir/global_route.congestion.rpt

estimate_parasitics -global_routing
write_figures
write_timing_reports

write_db $::env(OUTPUT_DB)
