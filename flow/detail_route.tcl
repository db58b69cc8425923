# ============================================================================
# detail_route.tcl  Antenna diodes, fill cells and detailed route
# ============================================================================

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common.tcl

set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# A route with overflow left is not taken further
set overflow [route_overflow $report_dir/global_route.congestion.rpt]
if {$overflow > $overflow_allowed} {
    error "detailed route: the global route overflows by $overflow tracks"
}

# ----------------------------------------------------------------------------
# Antenna diodes
# ----------------------------------------------------------------------------
global_route -start_incremental
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
global_route -end_incremental
check_placement

# ----------------------------------------------------------------------------
# Fill cells
# ----------------------------------------------------------------------------
# Fill only, no decap: the kit's decap cells break rule M1.b
filler_placement $fill_cells
global_connect
check_placement

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
detailed_route \
    -bottom_routing_layer $routing_layer_min \
    -top_routing_layer $routing_layer_max \
    -output_drc $report_dir/detail_route.drc.rpt

set antenna_nets [check_antennas -report_file $report_dir/detail_route.antenna.rpt]

read_extraction
write_figures [dict create \
    route_violations [route_violations $report_dir/detail_route.drc.rpt] \
    antenna_nets     $antenna_nets]
write_timing_reports

write_db $::env(OUTPUT_DB)
