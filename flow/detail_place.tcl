# ============================================================================
# detail_place.tcl  Legal placement, design-rule and setup repair
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
plan_sram_clock

set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------
# Both corners are loaded, so each repair holds every path to both
estimate_parasitics -placement
repair_design -max_utilization [expr {100 * $utilization_max}]
detailed_placement

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup -max_utilization [expr {100 * $utilization_max}]
detailed_placement
check_placement

estimate_parasitics -placement
write_figures
write_timing_reports

write_db $::env(OUTPUT_DB)
