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
# Reset synchronizer
# ----------------------------------------------------------------------------
# The synchronized reset reaches about 1,500 registers over the whole die,
# and its buffer tree is built from wherever the synchronizer stands. The
# placer leaves it by the reset pin on the west edge, so both stages and
# the gates behind them are moved to the middle of the reset loads, side by
# side. The pin keeps a bound of several nanoseconds to the synchronizer.
set reset_cells {}
foreach inst [$block getInsts] {
    if {[string match $synchronizer_second [$inst getName]]} {
        lappend reset_cells $inst
    }
}

# Reset pins reached from the second stage through any gates and buffers;
# the gates right behind the second stage move with it
set reset_pins {}
set frontier $reset_cells
set seen [dict create]
for {set depth 0} {$depth < 40 && [llength $frontier]} {incr depth} {
    set next {}
    foreach inst $frontier {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                set cell [$load getInst]
                if {[$load isOutputSignal] || [dict exists $seen [$cell getName]]} continue
                if {[[$cell getMaster] isSequential]} {
                    if {[[$load getMTerm] getName] eq "RESET_B"} {
                        lappend reset_pins $load
                    }
                    continue
                }
                dict set seen [$cell getName] 1
                lappend next $cell
                if {$depth == 0} {
                    lappend reset_cells $cell
                }
            }
        }
    }
    set frontier $next
}

if {[llength $reset_pins] > $reset_fanout_min} {
    set x 0.0
    set y 0.0
    foreach iterm $reset_pins {
        set box [[$iterm getInst] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {round($x / [llength $reset_pins])}]
    set y [expr {round($y / [llength $reset_pins])}]
    foreach inst [$block getInsts] {
        if {[string match $synchronizer_first [$inst getName]]} {
            lappend reset_cells $inst
        }
    }
    foreach inst $reset_cells {
        $inst setLocation $x $y
    }
    detailed_placement
    puts [format "reset: %d cells moved to %.0f %.0f um, by %d reset pins" \
        [llength $reset_cells] [microns $x] [microns $y] [llength $reset_pins]]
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
