# ============================================================================
# global_route.tcl  Global route with timing repair on its parasitics
# ============================================================================

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common.tcl

set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
# The route is kept with any overflow left, so that the map shows it; the
# detailed route refuses a database that still has some.
set congestion_report $report_dir/global_route.congestion.rpt
file delete $congestion_report
global_route -allow_congestion \
    -congestion_iterations $route_iterations \
    -congestion_report_file $congestion_report
set first_overflow [route_overflow $congestion_report]

estimate_parasitics -global_routing

# The port delays count from the register nearest the mean clock arrival,
# which the constraints pick as they are read. The session read them before
# any wire, so they are read again on the routes' parasitics.
read_sdc $::env(SDC_FILE)
puts [format "global route: before repair setup %.3f ns, hold %.3f ns" \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

# ----------------------------------------------------------------------------
# Repair on routed parasitics
# ----------------------------------------------------------------------------
if {[file exists $congestion_report]} {
    file rename -force $congestion_report $report_dir/global_route.first.rpt
}
global_route -start_incremental
repair_design -max_utilization [expr {100 * $utilization_max}]
repair_timing -setup -setup_margin $route_setup_margin \
    -max_utilization [expr {100 * $utilization_max}]
detailed_placement
global_route -end_incremental

# Hold is repaired on the routes that setup repair left. Repaired before
# that reroute, SRAM inputs went from 0.1 to -0.16 ns of hold slack after
# it, because each SRAM clock runs on one long wire.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin \
    -max_utilization [expr {100 * $utilization_max}]
detailed_placement
global_route -end_incremental
check_placement

estimate_parasitics -global_routing
write_figures [dict create \
    first_overflow_tracks $first_overflow \
    overflow_tracks       [route_overflow $congestion_report]]
write_timing_reports

write_db $::env(OUTPUT_DB)
