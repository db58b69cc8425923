# ============================================================================
# eco.tcl  Router's own repair of a routed database
# ============================================================================

# The plain repair commands make no change on a routed database with this
# router, so the ECO stage calls this instead: repair, reroute and
# re-extract in rounds, with bad rounds taken back.
proc routed_repair {setup_margin hold_margin drc_report} {
    remove_fillers
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -all_gains \
        -extract_args [list -ext_model_file $::extraction_rules] \
        -route_args [list -bottom_routing_layer $::routing_layer_min \
                          -top_routing_layer $::routing_layer_max]
    filler_placement $::fill_cells
    global_connect
    detailed_route -check_only -output_drc $drc_report
}
