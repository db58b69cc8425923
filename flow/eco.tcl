# ============================================================================
# eco.tcl  Timing repair on the extracted, routed database
# ============================================================================

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common.tcl

set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

read_extraction
set setup_before [worst_slack -max -corner slow]
set hold_before  [worst_slack -min -corner fast]
puts [format "eco: before repair setup %.3f ns, hold %.3f ns" $setup_before $hold_before]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Only a database that misses gets new cells, so that a clean route is
# left as it stands.
set rounds 0
if {[info procs routed_repair] ne ""
        && ([worst_slack -max -corner slow] < $eco_setup_margin
            || [worst_slack -min -corner fast] < $eco_hold_margin)} {
    routed_repair $eco_setup_margin $eco_hold_margin $report_dir/eco.drc.rpt
    read_extraction
    set rounds 1
}
while {$rounds < $eco_rounds
        && ([worst_slack -max -corner slow] < $eco_setup_margin
            || [worst_slack -min -corner fast] < $eco_hold_margin)} {
    remove_fillers
    global_route -start_incremental
    repair_design -max_utilization [expr {100 * $utilization_max}]
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin
    detailed_placement
    global_route -end_incremental
    detailed_route \
        -bottom_routing_layer $routing_layer_min \
        -top_routing_layer $routing_layer_max \
        -output_drc $report_dir/eco.drc.rpt
    filler_placement $fill_cells
    global_connect
    read_extraction
    incr rounds
}

set antenna_nets [check_antennas -report_file $report_dir/eco.antenna.rpt]
set violations 0
if {$rounds > 0} {
    set violations [route_violations $report_dir/eco.drc.rpt]
} elseif {[file exists $report_dir/detail_route.drc.rpt]} {
    set violations [route_violations $report_dir/detail_route.drc.rpt]
}
write_figures [dict create \
    eco_rounds       $rounds \
    setup_before_ns  [format %.3f $setup_before] \
    hold_before_ns   [format %.3f $hold_before] \
    route_violations $violations \
    antenna_nets     $antenna_nets]
write_timing_reports

write_db $::env(OUTPUT_DB)
