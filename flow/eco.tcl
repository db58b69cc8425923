# ============================================================================
# eco.tcl  Timing repair on the extracted, routed database
# ============================================================================

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common.tcl

set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Cell changes, reroute and extraction. The changes run in the caller's
# scope, so that the counts they set stay there.
proc reroute {changes} {
    remove_fillers
    global_route -start_incremental
    uplevel 1 $changes
    global_route -end_incremental
    detailed_route \
        -bottom_routing_layer $::routing_layer_min \
        -top_routing_layer $::routing_layer_max \
        -output_drc $::report_dir/eco.drc.rpt
    filler_placement $::fill_cells
    global_connect
    read_extraction
}

proc cell_box {name} {
    [sta::sta_to_db_inst [lindex [get_cells $name] 0]] getBBox
}

read_extraction
set setup_before [worst_slack -max -corner slow]
set hold_before  [worst_slack -min -corner fast]
puts [format "eco: before repair setup %.3f ns, hold %.3f ns" $setup_before $hold_before]

# ----------------------------------------------------------------------------
# Useful skew and load margins
# ----------------------------------------------------------------------------
# The extraction follows sign-off's, so the stage aims at a small setup
# margin. The routed repair extracts on its own at the rules' nominal
# capacitance, where it read 0.18 ns more slack than this stage, so it
# aims that much higher. Loads and slews keep a margin, because sign-off
# once found one load 1.5% over its limit.
#
# A register that misses setup on its logic alone, while its own outputs
# and its hold have room, takes its clock through one buffer more in each
# pass. Hold on its scan input is left to the repair that follows. The
# worst of these lie in the resampler's products, whose clock comes about
# 0.25 ns earlier than that of the select registers that start them.
proc delay_late_clocks {} {
    set delayed {}
    set paths [find_timing_paths -path_delay max -corner slow -group_path_count 200 \
        -endpoint_path_count 1 -slack_max $::eco_setup_margin]
    foreach path_end $paths {
        set end_name [get_full_name [$path_end pin]]
        if {![regsub {/D$} $end_name {} register]} continue
        set output_slack [get_property [get_pins $register/Q] slack_max]
        set hold_slack [get_property [get_pins $end_name] slack_min]
        if {$output_slack < $::skew_room || $hold_slack < $::skew_room} continue

        # The buffer stands at its register, so that its wire adds no delay
        set box [cell_box $register]
        set index [incr ::skew_buffers]
        set buffer [insert_buffer -buffer_cell $::skew_buffer -load_pins [list $register/CLK] \
            -location [list [microns [$box xMin]] [microns [$box yMin]]] \
            -buffer_name skew_buffer_$index -net_name skew_clock_$index]
        lappend ::skew_pairs [list [get_full_name $buffer] $register]
        lappend delayed $register
    }
    return $delayed
}

# Where the rows by a register are full, legalizing moves its skew buffer
# away, and the buffer's long wire then slows the register's clock edge
# past the slew limit (up to 352 ps at the typical corner, 300 um away).
# Buffers moved further than skew_buffer_reach are taken out again.
proc remove_far_skew_buffers {} {
    set far {}
    set distances {}
    foreach pair $::skew_pairs {
        lassign $pair buffer register
        set buffer_inst [$::block findInst $buffer]
        if {$buffer_inst eq "NULL"} continue
        set register_box [cell_box $register]
        set buffer_box [$buffer_inst getBBox]
        set distance [microns [expr {abs([$buffer_box xMin] - [$register_box xMin])
            + abs([$buffer_box yMin] - [$register_box yMin])}]]
        lappend distances $distance
        if {$distance > $::skew_buffer_reach} {
            lappend far $buffer
        }
    }
    if {[llength $distances]} {
        set distances [lsort -real $distances]
        set within [llength [lsearch -all -exact -inline -not [lmap d $distances {expr {$d <= 50.0}}] 0]]
        puts [format "eco: skew buffers from their registers after legalizing: %d, median %.1f um, %d within 50 um, farthest %.1f um" \
            [llength $distances] [lindex $distances [expr {[llength $distances] / 2}]] $within [lindex $distances end]]
    }
    if {[llength $far]} {
        remove_buffers {*}[get_cells $far]
    }
    return [llength $far]
}

set skew_buffers 0
set skew_pairs {}
reroute {
    for {set pass 0} {$pass < $skew_passes} {incr pass} {
        delay_late_clocks
    }
    repair_design -cap_margin $eco_load_margin -slew_margin $eco_load_margin \
        -max_utilization [expr {100 * $utilization_max}]
    detailed_placement
    set far_skew_buffers [remove_far_skew_buffers]
    if {$far_skew_buffers} {
        detailed_placement
    }
}
puts "eco: $far_skew_buffers skew buffers moved away from their registers were taken out"
puts [format "eco: %d clock buffers added, setup %.3f ns, hold %.3f ns" $skew_buffers \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Only a database that misses gets new cells, so that a clean route is
# left as it stands.
proc misses_margins {} {
    expr {[worst_slack -max -corner slow] < $::eco_setup_margin
        || [worst_slack -min -corner fast] < $::eco_hold_margin}
}

set rounds 0
if {[info procs routed_repair] ne "" && [misses_margins]} {
    routed_repair [expr {$eco_setup_margin + $eco_repair_allowance}] $eco_hold_margin $report_dir/eco.drc.rpt
    read_extraction
    set rounds 1
}
while {$rounds < $eco_rounds && [misses_margins]} {
    reroute {
        repair_design -max_utilization [expr {100 * $utilization_max}]
        repair_timing -setup -setup_margin $eco_setup_margin
        repair_timing -hold -hold_margin $eco_hold_margin
        detailed_placement
    }
    incr rounds
}

# ----------------------------------------------------------------------------
# Long clock leaves
# ----------------------------------------------------------------------------
# The tree builder left some leaf buffers of the capture registers on the
# far side of their SRAM, so that their wire runs round the macro. Their
# clock slew then breaks the limit at the typical corner, which this flow
# does not time. A leaf net whose driver faces every one of its registers
# across a macro, with more than clock_leaf_wire_max of wire, gets a buffer
# among the registers, whose clock then comes later by that buffer. Where
# the tree put a far register into the same leaf, the registers are taken
# in groups that lie within clock_leaf_group of each group's first one, and
# each group gets a buffer of its own, so that none is left at the end of
# the long wire.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes [$inst getBBox]
    }
}

proc centre_of {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc across_macro {from to} {
    lassign $from x1 y1
    lassign $to x2 y2
    foreach box $::macro_boxes {
        if {min($x1, $x2) < [$box xMax] && max($x1, $x2) > [$box xMin]
                && min($y1, $y2) < [$box yMax] && max($y1, $y2) > [$box yMin]} {
            return 1
        }
    }
    return 0
}

set scan_masters [dict values $scan_cell_map]
set long_leaves [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $long_leaves [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL" || [microns [$wire getLength]] < $clock_leaf_wire_max} continue
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [centre_of $iterm]
        } else {
            lappend loads [centre_of $iterm]
        }
    }
    if {$driver eq {}} continue
    set x 0
    set y 0
    set across 0
    foreach load $loads {
        incr x [lindex $load 0]
        incr y [lindex $load 1]
        incr across [across_macro $driver $load]
    }
    if {$across < [llength $loads]} continue
    dict set long_leaves [$net getName] [format %.0f [microns [$wire getLength]]]
}

# Loads of a leaf in groups: each group is a list of its first load's
# centre and its pins
proc leaf_groups {net_name} {
    set groups {}
    foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction==input"] {
        lassign [centre_of [sta::sta_to_db_pin $pin]] x y
        set placed 0
        for {set index 0} {$index < [llength $groups]} {incr index} {
            lassign [lindex $groups $index] first_x first_y pins
            if {abs($x - $first_x) + abs($y - $first_y) <= $::clock_leaf_group * $::dbu} {
                lset groups $index [list $first_x $first_y [concat $pins [list $pin]]]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend groups [list $x $y [list $pin]]
        }
    }
    return $groups
}

set leaf_buffers 0
if {[dict size $long_leaves] > 0} {
    reroute {
        dict for {name length} $long_leaves {
            foreach group [leaf_groups $name] {
                set pins [lindex $group 2]
                set x 0
                set y 0
                foreach pin $pins {
                    lassign [centre_of [sta::sta_to_db_pin $pin]] pin_x pin_y
                    incr x $pin_x
                    incr y $pin_y
                }
                set location [list [microns [expr {$x / [llength $pins]}]] [microns [expr {$y / [llength $pins]}]]]
                set index [incr leaf_buffers]
                insert_buffer -buffer_cell $clock_leaf_buffer -load_pins $pins -location $location \
                    -buffer_name clock_leaf_buffer_$index -net_name clock_leaf_$index
                puts "eco: $name, $length um, [llength $pins] loads behind clock_leaf_buffer_$index"
            }
        }
        detailed_placement
    }
}

# ----------------------------------------------------------------------------
# Last repairs
# ----------------------------------------------------------------------------
# A clock net whose tap took SRAM clock buffers beyond the fanout limit
# hands them to one buffer of their own, which delays those SRAMs' clock
# by that buffer.
proc split_clock_fanout {} {
    set split 0
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
        set loads {}
        set moved {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            lappend loads $iterm
            if {[string match sram_clock_* [[$iterm getInst] getName]]} {
                lappend moved "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
        if {[llength $loads] <= $::clock_fanout_max || [llength $moved] < 2} continue
        insert_buffer -buffer_cell $::sram_clock_buffer -load_pins $moved \
            -buffer_name sram_clock_split -net_name sram_clock_split
        incr split
    }
    return $split
}

# A gate on a failing path whose output edge is slower than eco_slew_upsize
# takes the next drive strength of its function, the tree's cells aside.
proc upsize_slow_drivers {} {
    set resized [dict create]
    set paths [find_timing_paths -path_delay max -corner slow -group_path_count 200 \
        -endpoint_path_count 1 -slack_max 0.0]
    foreach path_end $paths {
        foreach pin [[$path_end path] pins] {
            if {[sta::pin_direction $pin] ne "output" || [get_property $pin is_clock]} continue
            if {[get_property $pin slew_max] < $::eco_slew_upsize} continue
            set cell [get_property $pin instance]
            set name [get_full_name $cell]
            if {[dict exists $resized $name] || [[sta::sta_to_db_inst $cell] isDoNotTouch]} continue
            set master [get_property [get_property $cell liberty_cell] name]
            if {![regexp {^(sg13g2_[a-z0-9]+)_(\d+)$} $master -> function drive]} continue
            if {[string match sg13g2_slgcp* $master] || [string match sg13g2_dly* $master]} continue
            set stronger ""
            foreach size {2 4 8 16} {
                if {$size > $drive && [llength [get_lib_cells -quiet */${function}_$size]]} {
                    set stronger ${function}_$size
                    break
                }
            }
            if {$stronger eq ""} continue
            replace_cell $cell [lindex [get_lib_cells */$stronger] 0]
            dict set resized $name $stronger
        }
    }
    return [dict size $resized]
}

# The SRAM abstract gives the gate area of some address pins on Metal3
# only, while the pins lie on Metal2. The router's antenna check then counts
# no Metal2 into their ratio and never repairs it, while sign-off counts the
# gate on every layer (build R11: 346.76 against 200 on Metal2 at
# reference_slot[0]'s A_ADDR[2]). Each such pin driven by logic gets a
# diode in the channel beside it.
proc add_sram_pin_diodes {} {
    set row [[lindex [$::block getRows] 0] getSite]
    set row_height [$row getHeight]
    set added 0
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        foreach pin $::antenna_diode_pins {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            # Tie nets stay as built
            if {[$net isDoNotTouch]} continue
            set pin_box [$iterm getBBox]
            set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
            set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
            if {abs($y - [$box yMin]) < abs($y - [$box yMax])} {
                set y [expr {[$box yMin] - 2 * $row_height}]
            } else {
                set y [expr {[$box yMax] + $row_height}]
            }
            set diode [odb::dbInst_create $::block [[ord::get_db] findMaster $::antenna_cell] \
                "sram_pin_diode_$added"]
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
            # The capture band along the pin edge is an exclusive region:
            # a diode outside its group is legalized beyond the band's end,
            # up to 300 um away, where it joins the net on Metal4 only
            set group [$::block findGroup "capture_[$inst getName]"]
            if {$group ne "NULL"} {
                $group addInst $diode
            }
            [$diode findITerm A] connect $net
            incr added
        }
    }
    return $added
}

reroute {
    set clock_splits [split_clock_fanout]
    set upsized [upsize_slow_drivers]
    set pin_diodes [add_sram_pin_diodes]
    detailed_placement
}
puts [format "eco: %d clock nets split, %d slow drivers upsized, %d SRAM pin diodes, setup %.3f ns, hold %.3f ns" \
    $clock_splits $upsized $pin_diodes [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

set antenna_nets [check_antennas -report_file $report_dir/eco.antenna.rpt]
set violations [route_violations $report_dir/eco.drc.rpt]
write_figures [dict create \
    eco_rounds       $rounds \
    clock_buffers    $skew_buffers \
    leaf_buffers     $leaf_buffers \
    far_skew_buffers $far_skew_buffers \
    clock_splits     $clock_splits \
    upsized_drivers  $upsized \
    sram_pin_diodes  $pin_diodes \
    setup_before_ns  [format %.3f $setup_before] \
    hold_before_ns   [format %.3f $hold_before] \
    route_violations $violations \
    antenna_nets     $antenna_nets]
write_timing_reports

write_db $::env(OUTPUT_DB)
