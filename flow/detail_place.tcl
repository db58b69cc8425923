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
# Constant and reset nets
# ----------------------------------------------------------------------------
proc pin_location {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Buffers and inverters below a net, and the pins that they lead to with
# the number of inversions on the way
proc tree_below {net} {
    set buffers {}
    set leaves {}
    set frontier [list [list $net 0]]
    while {[llength $frontier]} {
        lassign [lindex $frontier 0] net inversions
        set frontier [lrange $frontier 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^sg13g2_(buf|inv)_} $master]} {
                lappend leaves [list $iterm $inversions]
                continue
            }
            lappend buffers $inst
            set output [$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]]
            if {[$output getNet] ne "NULL"} {
                lappend frontier [list [$output getNet] [expr {$inversions + [string match sg13g2_inv_* $master]}]]
            }
        }
    }
    list $buffers $leaves
}

# Removes a buffer tree and returns its pins as {iterm x y inverted}
proc flatten_tree {net} {
    lassign [tree_below $net] buffers leaves
    set pins {}
    foreach leaf $leaves {
        lassign $leaf iterm inversions
        $iterm disconnect
        lappend pins [list $iterm {*}[pin_location $iterm] [expr {$inversions % 2}]]
    }
    foreach inst $buffers {
        set outputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend outputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach output $outputs {
            odb::dbNet_destroy $output
        }
    }
    list $pins [llength $buffers]
}

# Groups of at most $limit items {object x y}, each within a box of
# $span half-perimeter, halved across the longer side of their box with
# group counts kept in proportion
proc split_by_location {items limit {span 1e12}} {
    set count [llength $items]
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$count <= 1 || ($count <= $limit && $width + $height <= $span)} {
        return [list $items]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    set groups [expr {max(2, ($count + $limit - 1) / $limit)}]
    set split [expr {round(double($count) * ($groups / 2) / $groups)}]
    concat [split_by_location [lrange $sorted 0 [expr {$split - 1}]] $limit $span] \
        [split_by_location [lrange $sorted $split end] $limit $span]
}

# Groups by neighbourhood: an SRAM's own pins, the capture band of an
# SRAM, or the open core, so that no group straddles a macro. Each
# neighbourhood is split by the given procedure.
proc split_by_place {items limit {span 1e12} {split split_by_location}} {
    set places [dict create]
    foreach item $items {
        set inst [[lindex $item 0] getInst]
        if {[[$inst getMaster] isBlock]} {
            set place [$inst getName]
        } elseif {[$inst getGroup] ne "NULL"} {
            set place [[$inst getGroup] getName]
        } else {
            set place core
        }
        dict lappend places $place $item
    }
    set groups {}
    dict for {place members} $places {
        lappend groups {*}[$split $members $limit $span]
    }
    return $groups
}

# Groups of at most $limit items {object x y}, each within $span of
# half-perimeter, filled in turn along rows of half that height, snaking
# from row to row, so that most groups are full
proc pack_by_location {items limit span} {
    set band [expr {max(1, $span / 2)}]
    set keyed {}
    foreach item $items {
        set row [expr {[lindex $item 2] / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -[lindex $item 1] : [lindex $item 1]}] $item]
    }
    set groups {}
    set group {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        set next [concat $group [list [lindex $entry 2]]]
        set xs [lmap item $next {lindex $item 1}]
        set ys [lmap item $next {lindex $item 2}]
        set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {[llength $group] && ([llength $next] > $limit || $width + $height > $span)} {
            lappend groups $group
            set next [list [lindex $entry 2]]
        }
        set group $next
    }
    if {[llength $group]} {
        lappend groups $group
    }
    return $groups
}

# A cell placed for a group of pins in a capture band joins that band, so
# that legalizing keeps it beside its pins. Pins on an SRAM count for the
# band along its pin edge.
proc join_band {inst items} {
    set member [[lindex $items 0 0] getInst]
    if {[[$member getMaster] isBlock]} {
        set group [$::block findGroup "capture_[$member getName]"]
    } else {
        set group [$member getGroup]
    }
    if {$group ne "NULL"} {
        $group addInst $inst
    }
}

proc centroid {items} {
    set x 0.0
    set y 0.0
    foreach item $items {
        set x [expr {$x + [lindex $item 1]}]
        set y [expr {$y + [lindex $item 2]}]
    }
    list [expr {round($x / [llength $items])}] [expr {round($y / [llength $items])}]
}

proc place_new {master name x y} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Legal places first
# ----------------------------------------------------------------------------
# Tie and reset pins are grouped where their cells will stay, so the
# cells are legalized before the groups are made.
detailed_placement

# ----------------------------------------------------------------------------
# Reset tree
# ----------------------------------------------------------------------------
# The synchronized reset leaves the bypass multiplexer behind the second
# stage. Synthesis buffers it as a deep chain, whose recovery timing moves
# by a nanosecond on small changes, so it is rebuilt here as a planned tree:
# the synchronizer stands at the middle of its loads, each leaf buffer
# serves up to $reset_leaf_fanout reset pins within $reset_leaf_span_max
# of half-perimeter, each branch
# buffer up to $reset_branch_fanout buffers of the level below, and one root
# buffer by the multiplexer drives the top level. The tree is fixed before
# timing repair, which may not change it.
foreach inst [$block getInsts] {
    if {[string match $synchronizer_first [$inst getName]]} {
        set first_stage $inst
    } elseif {[string match $synchronizer_second [$inst getName]]} {
        set second_stage $inst
    }
}
# A chain may also end on the second stage, whose output gate then sits
# on the same net, so the bypass is the multiplexer among its loads
set bypass ""
foreach iterm [[[$second_stage findITerm Q] getNet] getITerms] {
    if {![$iterm isOutputSignal] && [string match $bypass_master [[[$iterm getInst] getMaster] getName]]} {
        set bypass [$iterm getInst]
    }
}
if {$bypass eq ""} {
    error "reset tree: no bypass gate behind [$second_stage getName]"
}
set reset_net [[output_iterm $bypass] getNet]
lassign [flatten_tree $reset_net] reset_pins synthesis_buffers
foreach pin $reset_pins {
    if {[lindex $pin 3]} {
        error "reset tree: [[[lindex $pin 0] getInst] getName] takes the inverted reset"
    }
}

lassign [centroid $reset_pins] reset_x reset_y
foreach inst [list $first_stage $second_stage $bypass] {
    $inst setLocation $reset_x $reset_y
}

set level_items $reset_pins
set level 0
set tree_nets {}
set tree_insts {}
set level_report {}
while {[llength $level_items] > 1} {
    if {$level == 0} {
        set groups [split_by_place $level_items $reset_leaf_fanout [expr {round($reset_leaf_span_max * $dbu)}]]
    } else {
        set groups [split_by_location $level_items $reset_branch_fanout]
    }
    set master [lindex $reset_tree_buffers [expr {min($level, [llength $reset_tree_buffers] - 1)}]]
    if {[llength $groups] == 1} {
        # The root buffer stands by the multiplexer
        set master $reset_root_buffer
        set groups [list $level_items]
    }
    set next_items {}
    set index 0
    foreach group $groups {
        if {[llength $groups] == 1} {
            lassign [list $reset_x $reset_y] x y
        } else {
            lassign [centroid $group] x y
        }
        set buffer [place_new $master "reset_buffer_${level}_${index}" $x $y]
        if {$level == 0} {
            join_band $buffer $group
        }
        set net [odb::dbNet_create $block "reset_tree_${level}_${index}"]
        [$buffer findITerm X] connect $net
        foreach item $group {
            [lindex $item 0] connect $net
        }
        lappend next_items [list [$buffer findITerm A] $x $y]
        lappend tree_nets $net
        lappend tree_insts $buffer
        incr index
    }
    lappend level_report [list $level $master [llength $groups] [llength $level_items]]
    set level_items $next_items
    incr level
}
[lindex $level_items 0 0] connect $reset_net
lappend tree_nets $reset_net

# Scan successor of the second stage
# The chain was stitched before the synchronizer moved, so the next scan
# flop can stand across the block. A buffer beside the stage takes that
# wire, and the stage itself drives only the multiplexer and the buffer.
set stage_net [[$second_stage findITerm Q] getNet]
set scan_loads {}
foreach iterm [$stage_net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getInst] eq $bypass} continue
    lappend scan_loads $iterm
}
if {[llength $scan_loads]} {
    set scan_buffer [place_new $reset_scan_buffer reset_scan_buffer $reset_x $reset_y]
    set scan_net [odb::dbNet_create $block reset_scan_0]
    foreach iterm $scan_loads {
        $iterm disconnect
        $iterm connect $scan_net
    }
    [$scan_buffer findITerm A] connect $stage_net
    [$scan_buffer findITerm X] connect $scan_net
}
puts "reset tree: [llength $scan_loads] scan loads of the second stage moved behind a buffer"
global_connect
detailed_placement

# Repair moves cells along late paths, and had drawn the multiplexer and
# the scan buffer up to 240 um away from the second stage, so the head of
# the tree is locked where it was legalized.
set reset_head [list $first_stage $second_stage $bypass [lindex $tree_insts end]]
if {[llength $scan_loads]} {
    lappend reset_head $scan_buffer
}
foreach inst $reset_head {
    $inst setPlacementStatus LOCKED
}

# The upper levels run for hundreds of microns beside busy signal wires,
# and a glitch there would reset registers, so they are routed at double
# spacing.
create_ndr -name reset_spacing -spacing *2
foreach net $tree_nets {
    set_dont_touch [get_nets [$net getName]]
    if {[regexp {^reset_tree_(\d+)_} [$net getName] -> level] && $level < $reset_spaced_level} continue
    assign_ndr -ndr reset_spacing -net [$net getName]
}
foreach inst $tree_insts {
    set_dont_touch [get_cells [$inst getName]]
}
puts [format "reset tree: %d pins, %d buffers of synthesis removed, synchronizer at %.0f %.0f um" \
    [llength $reset_pins] $synthesis_buffers [microns $reset_x] [microns $reset_y]]
foreach entry $level_report {
    lassign $entry level master buffers loads
    puts [format "reset tree: level %d, %4d %s driving %4d loads" $level $buffers $master $loads]
}

# The reset pin reaches the synchronizer across the block through evenly
# spaced repeaters on the straight way, from the pin on, so that its bound
# does not hang on what repair builds.
set pin_net [[$block findBTerm rst_n] getNet]
set pin_box [[lindex [[$block findBTerm rst_n] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set repeaters [expr {max(1, int(ceil(double(abs($reset_x - $pin_x) + abs($reset_y - $pin_y))
    / ($reset_repeater_gap * $dbu))))}]
set pin_loads [lmap iterm [$pin_net getITerms] {set iterm}]
set driven $pin_net
set repeater_nets {}
for {set index 0} {$index < $repeaters} {incr index} {
    # The first repeater stands at the pin and serves as its port buffer
    set share [expr {double($index) / $repeaters}]
    set repeater [place_new $reset_repeater "reset_pin_repeater_$index" \
        [expr {round($pin_x + $share * ($reset_x - $pin_x))}] [expr {round($pin_y + $share * ($reset_y - $pin_y))}]]
    [$repeater findITerm A] connect $driven
    set driven [odb::dbNet_create $block "reset_pin_$index"]
    [$repeater findITerm X] connect $driven
    lappend repeater_nets $driven
    set_dont_touch [get_cells [$repeater getName]]
}
foreach iterm $pin_loads {
    $iterm disconnect
    $iterm connect $driven
}
foreach net $repeater_nets {
    set_dont_touch [get_nets [$net getName]]
    assign_ndr -ndr reset_spacing -net [$net getName]
}
global_connect
detailed_placement
puts "reset tree: $repeaters repeaters from the reset pin to the synchronizer"

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------
# Synthesis ties each constant through one cell and a buffer tree that runs
# across the block. Each group of neighbouring tied pins gets its own tie
# cell instead, so that no tie net leaves its neighbourhood.
set tie_pins [dict create sg13g2_tiehi {} sg13g2_tielo {}]
set tie_buffers 0
set ties {}
foreach inst [$block getInsts] {
    if {[dict exists $tie_pins [[$inst getMaster] getName]]} {
        lappend ties $inst
    }
}
foreach inst $ties {
    set master [[$inst getMaster] getName]
    set net [[output_iterm $inst] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    lassign [flatten_tree $net] pins buffers
    set opposite [expr {$master eq "sg13g2_tiehi" ? "sg13g2_tielo" : "sg13g2_tiehi"}]
    foreach pin $pins {
        dict lappend tie_pins [expr {[lindex $pin 3] ? $opposite : $master}] $pin
    }
    incr tie_buffers $buffers
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}

set tie_report [open $report_dir/tie_cells.txt w]
puts $tie_report [format "%-14s %6s %6s %12s" cell pins cells "longest um"]
set tie_count 0
set tie_names {}
dict for {master pins} $tie_pins {
    set output [expr {$master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]
    set longest 0.0
    set groups [split_by_place $pins $tie_fanout_max [expr {round($tie_span_max * $dbu)}] pack_by_location]
    foreach group $groups {
        lassign [centroid $group] x y
        set tie [place_new $master "tie_cell_${tie_count}" $x $y]
        join_band $tie $group
        set net [odb::dbNet_create $block "tie_${tie_count}"]
        [$tie findITerm $output] connect $net
        set xs [lmap pin $group {lindex $pin 1}]
        set ys [lmap pin $group {lindex $pin 2}]
        lappend xs $x
        lappend ys $y
        set span [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
        set longest [expr {max($longest, $span)}]
        foreach pin $group {
            [lindex $pin 0] connect $net
        }
        lappend tie_names [$tie getName] [$net getName]
        incr tie_count
    }
    puts $tie_report [format "%-14s %6d %6d %12.1f" $master [llength $pins] [llength $groups] $longest]
}
close $tie_report
global_connect

# Repair would otherwise take these nets as its own: it joined neighbouring
# groups across the block, and gave each SRAM pin a tie of its own that
# joined no capture band, so that legalizing put it beside another SRAM
# (tie nets up to 1.3 mm). The groups meet the fanout limit by building.
foreach {inst_name net_name} $tie_names {
    set_dont_touch [get_cells $inst_name]
    set_dont_touch [get_nets $net_name]
}

puts "tie cells: $tie_buffers buffers of the tie trees removed, $tie_count tie cells placed"

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every switching port gets a buffer of its own. Ports under case analysis
# or held constant by it (scan_mode and scan_out in this mode) are passed
# over by the port buffering, so they get theirs one by one.
buffer_ports -inputs -outputs
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ni {INPUT OUTPUT} || [$bterm getSigType] in {POWER GROUND CLOCK}} continue
    if {[$bterm getName] eq "clk"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
    set iterms [$net getITerms]
    set master [[[lindex $iterms 0] getInst] getMaster]
    if {[llength $iterms] == 1 && [string match sg13g2_buf_* [$master getName]]} continue
    insert_buffer -buffer_cell $port_buffer -net [$net getName] \
        -buffer_name port_buffer -net_name port_net
}

# Each port's own cell stands at its pin and is kept from repair. A wire
# inside the block between a pin and its cell enters the hand-off timing
# view: an output's load axis then starts at that wire's capacitance. Left
# to placement and repair, the scan outputs' buffers stood by the ends of
# their chains, up to 1.1 mm from the pins, and some input buffers were
# moved up to 220 um away.
set core [$block getCoreArea]
set port_cells 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ni {INPUT OUTPUT} || [$bterm getSigType] in {POWER GROUND CLOCK}} continue
    if {[$bterm getName] eq "clk"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
        error "port buffers: [$bterm getName] has no single cell of its own"
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    set master [$inst getMaster]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    set_dont_touch [get_cells [$inst getName]]
    incr port_cells
}
detailed_placement
puts "port buffers: $port_cells cells at their pins"

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------
# The scan enable reaches every flip-flop and clock gate, about 23,700
# pins. Left to the design rule repair, its fanout tree took some 4,800
# buffers where groups of eight need about 3,400, so it is built here from
# the leaves up like the reset tree and held against repair. It switches
# only in test, and shift mode gives it most of a 40 ns cycle.
set scan_port_buffer [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
set scan_net [[output_iterm $scan_port_buffer] getNet]
lassign [flatten_tree $scan_net] all_scan_pins scan_removed
set scan_pins {}
set unit_gate_pins {}
foreach pin $all_scan_pins {
    if {[lindex $pin 3]} {
        error "scan enable tree: [[[lindex $pin 0] getInst] getName] takes the inverted enable"
    }
    set unit_gate 0
    foreach pattern $unit_gate_patterns {
        if {[string match $pattern [[[lindex $pin 0] getInst] getName]]} {
            set unit_gate 1
        }
    }
    if {$unit_gate} {
        lappend unit_gate_pins $pin
    } else {
        lappend scan_pins $pin
    }
}

set level_items $scan_pins
set level 0
set scan_insts {}
set scan_nets {}
while {[llength $level_items] > $scan_branch_fanout} {
    if {$level == 0} {
        set groups [split_by_place $level_items $scan_leaf_fanout [expr {round($scan_leaf_span_max * $dbu)}]]
    } else {
        set groups [split_by_location $level_items $scan_branch_fanout]
    }
    set master [lindex $scan_tree_buffers [expr {min($level, [llength $scan_tree_buffers] - 1)}]]
    set next_items {}
    set index 0
    foreach group $groups {
        lassign [centroid $group] x y
        set buffer [place_new $master "scan_enable_buffer_${level}_${index}" $x $y]
        if {$level == 0} {
            join_band $buffer $group
        }
        set net [odb::dbNet_create $block "scan_enable_${level}_${index}"]
        [$buffer findITerm X] connect $net
        foreach item $group {
            [lindex $item 0] connect $net
        }
        lappend next_items [list [$buffer findITerm A] $x $y]
        lappend scan_insts $buffer
        lappend scan_nets $net
        incr index
    }
    puts [format "scan enable tree: level %d, %4d %s driving %5d loads" $level [llength $groups] $master [llength $level_items]]
    set level_items $next_items
    incr level
}

# The last level hangs on a root buffer beside the port's own cell
set port_box [$scan_port_buffer getBBox]
set root [place_new $scan_root_buffer scan_enable_root [$port_box xMin] [$port_box yMin]]
set root_net [odb::dbNet_create $block scan_enable_top]
[$root findITerm X] connect $root_net
foreach item $level_items {
    [lindex $item 0] connect $root_net
}
[$root findITerm A] connect $scan_net
lappend scan_insts $root
lappend scan_nets $root_net

# The unit gates hang on the port's own net, which repair buffers once
# the tree stage has put them beside their registers
foreach pin $unit_gate_pins {
    [lindex $pin 0] connect $scan_net
}
global_connect
detailed_placement
foreach inst $scan_insts {
    set_dont_touch [get_cells [$inst getName]]
}
foreach net $scan_nets {
    set_dont_touch [get_nets [$net getName]]
}
puts "scan enable tree: [llength $scan_pins] pins, [llength $unit_gate_pins] unit gates left to repair, $scan_removed buffers removed"

# The synchronizer, whose first stage takes a tied input, is kept from
# repair from here on, like the rest of the reset tree. Its scan enable
# pins were moved onto the tree above first.
foreach inst [list $first_stage $second_stage $bypass] {
    set_dont_touch [get_cells [$inst getName]]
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
