# ============================================================================
# pins.tcl  Port placement on the south and west edges
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/pin_order.tcl

set die        [$block getDieArea]
set die_width  [microns [$die dx]]
set die_height [microns [$die dy]]

# Spreads ports evenly over a share of an edge
proc spread {ports span length} {
    lassign $span first last
    set count [llength $ports]
    set start [expr {$first * $length}]
    set step  [expr {($last - $first) * $length / max(1, $count - 1)}]
    set places {}
    for {set index 0} {$index < $count} {incr index} {
        lappend places [expr {$start + $index * $step}]
    }
    return $places
}

# ----------------------------------------------------------------------------
# South edge
# ----------------------------------------------------------------------------
set south_order [south_pin_order $::env(LANE_MAP)]
set stream_ports {}
set defect_ports {}
foreach port $south_order {
    if {[string match defect_* $port]} {
        lappend defect_ports $port
    } else {
        lappend stream_ports $port
    }
}

foreach {ports span} [list $stream_ports $stream_pin_span $defect_ports $defect_pin_span] {
    foreach port $ports x [spread $ports $span $die_width] {
        place_pin -pin_name $port -layer $south_pin_layer -location [list $x 0] -force_to_die_boundary
    }
}

# ----------------------------------------------------------------------------
# West edge
# ----------------------------------------------------------------------------
# The order runs north to south
set west_ports [west_pin_order]
foreach port $west_ports y [lreverse [spread $west_ports $west_pin_span $die_height]] {
    place_pin -pin_name $port -layer $west_pin_layer -location [list 0 $y] -force_to_die_boundary
}

# Every port must now be placed
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[llength [$bterm getBPins]] == 0} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "pins: not placed: $unplaced"
}

write_db $::env(OUTPUT_DB)
