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
# Port buffers
# ----------------------------------------------------------------------------
# Every switching port gets a buffer of its own. Ports under case analysis
# (scan_mode in this mode) are passed over by the port buffering, so they
# get theirs one by one.
buffer_ports -inputs -outputs
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND CLOCK}} continue
    if {[$bterm getName] eq "clk"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
    set loads [$net getITerms]
    set master [[[lindex $loads 0] getInst] getMaster]
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [$master getName]]} continue
    insert_buffer -buffer_cell $port_buffer -net [$net getName] \
        -buffer_name port_buffer -net_name port_net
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

# Setup repair leaves some weak drivers on long nets, so the design rules
# are repaired once more
repair_design -max_utilization [expr {100 * $utilization_max}]
detailed_placement
check_placement

estimate_parasitics -placement
write_figures
write_timing_reports

write_db $::env(OUTPUT_DB)
