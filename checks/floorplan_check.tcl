# ============================================================================
# floorplan_check.tcl  Placed layout against floorplan and scan targets
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/pin_order.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

proc result {ok item detail} {
    if {!$ok} {
        incr ::failures
    }
    puts [format "%-5s %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $item $detail]
}

proc microns {value} {
    expr {double($value) / $::dbu}
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
set stated_core_width  $core_width
set stated_core_height $core_height
set stated_die_width   [expr {$core_width + 2 * $core_margin_x}]
set stated_die_height  [expr {$core_height + 2 * $core_margin_y}]

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width   [microns [$die dx]]
set die_height  [microns [$die dy]]
set core_width  [microns [$core dx]]
set core_height [microns [$core dy]]
set outline_held [expr {abs($die_width - $stated_die_width) < 0.005 && abs($die_height - $stated_die_height) < 0.005
    && abs($core_width - $stated_core_width) < 0.005 && abs($core_height - $stated_core_height) < 0.005
    && [microns [$core xMin]] == $core_margin_x && [microns [$core yMin]] == $core_margin_y}]
result $outline_held "frozen outline" \
    [format "die %.2f x %.2f um (%.0f um2), core %.2f x %.2f um, stated die %.2f x %.2f um" \
        $die_width $die_height [expr {$die_width * $die_height}] $core_width $core_height \
        $stated_die_width $stated_die_height]

set aspect [expr {$core_width / $core_height}]
result [expr {abs($aspect - $core_aspect) <= 0.1}] outline \
    [format "core %.1f x %.1f um, width over height %.2f (target %.1f, long edge south)" \
        $core_width $core_height $aspect $core_aspect]

set cell_area 0.0
set macro_area 0.0
set srams {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getName] eq $sram_master} {
        lappend srams $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        lappend cells $inst
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
result [expr {$utilization >= $core_utilization - 0.02 && $utilization <= $utilization_max}] utilization \
    [format "%.1f%% of the core (starting %.0f%%, at most %.0f%%)" \
        [expr {100 * $utilization}] [expr {100 * $core_utilization}] [expr {100 * $utilization_max}]]

# ----------------------------------------------------------------------------
# SRAM stacks
# ----------------------------------------------------------------------------
proc stack_order {pattern} {
    set stack {}
    foreach inst $::srams {
        if {[string match -nocase $pattern [$inst getName]]} {
            lappend stack [list $inst [[$inst getBBox] yMin]]
        }
    }
    lmap entry [lsort -integer -decreasing -index 1 $stack] {lindex $entry 0}
}

# Top to bottom: R0 facing a channel, MX facing it from below, and so on
proc check_stack {name pattern count} {
    global sram_height channel_height
    set stack [stack_order $pattern]
    set orientations [lmap inst $stack {$inst getOrient}]
    set expected [lrange {R0 MX R0 MX R0 MX R0} 0 [expr {$count - 1}]]
    result [expr {$orientations eq $expected}] "$name stack" \
        "[llength $stack] SRAMs, orientations $orientations"

    set columns [lsort -unique [lmap inst $stack {[$inst getBBox] xMin}]]
    set channels {}
    foreach {upper lower} $stack {
        if {$lower eq ""} break
        lappend channels [format %.1f [microns [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]]
    }
    set channels_ok [expr {[llength $columns] == 1}]
    foreach channel $channels {
        if {abs($channel - $channel_height) > 8.0} {
            set channels_ok 0
        }
    }
    result $channels_ok "$name channels" "pin channels of $channels um, one column"
    return $stack
}

set reference_stack [check_stack reference $reference_pattern 7]
set test_stack      [check_stack test $test_pattern 4]

set core_centre [expr {([$core xMin] + [$core xMax]) / 2}]
set reference_box [[lindex $reference_stack 0] getBBox]
set reference_offset [microns [expr {([$reference_box xMin] + [$reference_box xMax]) / 2 - $core_centre}]]
result [expr {abs($reference_offset) < 0.05 * $core_width && [microns [expr {[$core yMax] - [$reference_box yMax]}]] < 10}] \
    "reference place" [format "centre %.1f um from the core's middle, at the north edge" $reference_offset]

set test_box [[lindex $test_stack 0] getBBox]
set test_margin [microns [expr {[$core xMax] - [$test_box xMax]}]]
result [expr {$test_margin < 0.1 * $core_width && [microns [expr {[$core yMax] - [$test_box yMax]}]] < 10}] \
    "test place" [format "%.1f um from the east edge, at the north edge" $test_margin]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]
set intruders {}
foreach sram $srams {
    set box [$sram getBBox]
    set x0 [expr {[$box xMin] - $halo_x}]
    set x1 [expr {[$box xMax] + $halo_x}]
    set y0 [expr {[$box yMin] - $halo_y}]
    set y1 [expr {[$box yMax] + $halo_y}]
    foreach inst $cells {
        set cell [$inst getBBox]
        if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
            lappend intruders [$inst getName]
        }
    }
}
result [expr {[llength $intruders] == 0}] keep-outs \
    "[llength $intruders] cells within the SRAM halos [lrange $intruders 0 2]"

set blockages [llength [$block getBlockages]]
result [expr {$blockages >= 5}] "channel blockages" "$blockages partial blockages in the pin channels"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc pin_centre {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
        return {}
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set die [$block getDieArea]
set south_order [south_pin_order $::env(LANE_MAP)]
set misplaced {}
set previous -1
foreach port $south_order {
    lassign [pin_centre $port] x y
    if {$x eq "" || $y - [$die yMin] > $dbu || $x <= $previous} {
        lappend misplaced $port
    }
    if {$x ne ""} {
        set previous $x
    }
}
result [expr {[llength $misplaced] == 0}] "south pins" \
    "[llength $south_order] pins west to east in lane-map order, [llength $misplaced] out of place [lrange $misplaced 0 3]"

set misplaced {}
set previous [expr {[$die yMax] + 1}]
foreach port [west_pin_order] {
    lassign [pin_centre $port] x y
    if {$x eq "" || $x - [$die xMin] > $dbu || $y >= $previous} {
        lappend misplaced $port
    }
    if {$y ne ""} {
        set previous $y
    }
}
result [expr {[llength $misplaced] == 0}] "west pins" \
    "[llength [west_pin_order]] pins north to south, [llength $misplaced] out of place [lrange $misplaced 0 3]"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
set scan_masters [dict values $scan_cell_map]
set plain_flops 0
set scan_flops [dict create]
foreach inst $cells {
    set name [[$inst getMaster] getName]
    if {$name in $scan_masters} {
        dict set scan_flops [$inst getName] 0
    } elseif {[dict exists $scan_cell_map $name]} {
        incr plain_flops
    }
}

# Whether a net comes from the scan_mode port through buffers alone
proc from_scan_mode {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_mode"} {
                return 1
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# The nets that a net reaches through buffers, inverters, delay cells and
# the scan output gates (AND with scan_mode), itself first, each with the
# number of inversions on the way
proc buffered_nets {net} {
    set nets [list [list $net 0]]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        lassign [lindex $nets $index] source inversions
        foreach iterm [$source getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set scan_gate [expr {[string match sg13g2_and2_* $master] && [[$iterm getMTerm] getName] eq "A"
                && [from_scan_mode [[$inst findITerm B] getNet]]}]
            if {[$iterm isOutputSignal] || (![regexp {^sg13g2_(buf|inv|dlygate)} $master] && !$scan_gate)} continue
            set turn [string match sg13g2_inv* $master]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [list [$output getNet] [expr {$inversions + $turn}]]
                }
            }
        }
    }
    return $nets
}

# Follows scan_in[i] from flop to flop to scan_out[i]
proc trace_chain {index} {
    set net [[$::block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set last ""
    while {$net ne "NULL"} {
        set next "NULL"
        foreach reached [buffered_nets $net] {
            lassign $reached reached_net inversions
            if {$inversions % 2} continue
            foreach bterm [$reached_net getBTerms] {
                if {[$bterm getName] eq "scan_out\[$index\]"} {
                    return [list $length $last]
                }
            }
            foreach iterm [$reached_net getITerms] {
                if {[[$iterm getMTerm] getName] ne "SCD"} continue
                set flop [$iterm getInst]
                if {[dict get $::scan_flops [$flop getName]]} {
                    return [list -1 "[$flop getName] twice"]
                }
                dict set ::scan_flops [$flop getName] 1
                set next [[$flop findITerm Q] getNet]
                set last [$flop getName]
                incr length
                break
            }
            if {$next ne "NULL"} break
        }
        set net $next
    }
    return [list -1 "broken after $last"]
}

set lengths {}
set chain_faults {}
for {set index 0} {$index < $scan_chain_count} {incr index} {
    lassign [trace_chain $index] length last
    if {$length < 0} {
        lappend chain_faults "chain $index: $last"
    } elseif {[string match $synchronizer_first $last]} {
        lappend chain_faults "chain $index ends on $last"
    }
    lappend lengths $length
}
set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
set balanced [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 2}]
result [expr {[llength $chain_faults] == 0 && $unchained == 0 && $plain_flops == 0 && $balanced}] "scan chains" \
    "$scan_chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops,\
 $unchained scan flops outside, $plain_flops flops without scan [lrange $chain_faults 0 1]"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $routing_layer_max] getRoutingLevel]
lassign [split $signal_layers -] lowest highest
set settings_ok [expr {$routing_layer_max eq "Metal5" && $highest eq "Metal5"
    && [[$tech findLayer $lowest] getRoutingLevel] >= [[$tech findLayer $routing_layer_min] getRoutingLevel]}]

set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {[$shape isVia]} continue
        set layer [$shape getTechLayer]
        if {[$layer getRoutingLevel] > $top_level} {
            incr high_wires
        }
    }
}
set supply_layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend supply_layers [[$box getTechLayer] getName]
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
result [expr {$settings_ok && $high_wires == 0 && $supply_layers eq "TopMetal1"}] "routing layers" \
    "signals $signal_layers up to $routing_layer_max, $high_wires signal wires above it, supply pins on $supply_layers"

# ----------------------------------------------------------------------------
puts [expr {$failures ? "floorplan check: $failures failed" : "floorplan check: all passed"}]
exit [expr {$failures ? 1 : 0}]
