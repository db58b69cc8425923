# ============================================================================
# cts.tcl  Clock tree from the west pin, SRAM clock tap, hold repair
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

set clock_net [[$block findBTerm clk] getNet]

# ----------------------------------------------------------------------------
# Unit clock gates
# ----------------------------------------------------------------------------
# A unit gate hangs straight off the root, and each is moved to the middle
# of the registers that it clocks, so that all of its unit's tree lies
# behind it and only the trunk up to it runs while the unit is idle.
# Gates at the clock pin itself were tried and left 1 ns of skew between
# the gated and the free branches.
set unit_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_master} continue
    if {[[[$inst findITerm CLK] getNet] getName] ne [$clock_net getName]} continue
    foreach pattern $unit_gate_patterns {
        if {[string match $pattern [$inst getName]]} {
            lappend unit_gates $inst
            break
        }
    }
}

foreach inst $unit_gates {
    set x 0
    set y 0
    set sinks 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set box [[$iterm getInst] getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr sinks
    }
    if {$sinks == 0} continue
    $inst setLocation [expr {$x / $sinks}] [expr {$y / $sinks}]
}
detailed_placement
puts "clock tree: [llength $unit_gates] unit clock gates moved to their registers"

# ----------------------------------------------------------------------------
# Register tree
# ----------------------------------------------------------------------------
# The SRAMs leave the tree while it is built and are fed from it afterwards,
# earlier than the registers (below).
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set pin [$inst findITerm A_CLK]
    lappend sram_clock_pins $inst
    $pin disconnect
}

# Options of the router's own, if its hook gives any
if {![info exists tree_options]} {
    set tree_options {}
}
estimate_parasitics -placement
clock_tree_synthesis {*}$tree_options \
    -sink_clustering_size $clock_fanout_max \
    -distance_between_buffers $clock_buffer_space

# ----------------------------------------------------------------------------
# SRAM clock tap
# ----------------------------------------------------------------------------
# Time at which a clock edge reaches a pin at the slow corner
proc clock_arrival {pin_name} {
    with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin_name]
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

set ::clock_tree_built 1
source $::env(SDC_FILE)
estimate_parasitics -placement

set register_latency [mean_clock_arrival clk slow]
set sram_target [expr {$register_latency - $sram_clock_advance}]

# Taps are taken only from the free part of the tree, reached from the
# clock pin through buffers and inverters alone, with the clock's own
# polarity: a net behind a gate would stop the SRAM clock with that gate.
set taps {}
set frontier [list [list $clock_net 0]]
set seen [dict create]
while {[llength $frontier]} {
    lassign [lindex $frontier 0] net inversions
    set frontier [lrange $frontier 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "A"} continue
        set cell [$iterm getInst]
        set master [[$cell getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv)_} $master]} continue
        set output [$cell findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]]
        if {[$output getNet] eq "NULL"} continue
        set parity [expr {($inversions + [string match sg13g2_inv_* $master]) % 2}]
        lappend frontier [list [$output getNet] $parity]
        if {$parity} continue
        set arrival [clock_arrival "[$cell getName]/[[$output getMTerm] getName]"]
        if {$arrival eq ""} continue
        set box [$cell getBBox]
        lappend taps [list [$output getNet] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $arrival]
    }
}
puts "clock tree: [llength $taps] taps for the SRAM clocks"

# The tap of a channel is a tree net near it whose arrival best leaves
# room for one buffer and its wire before the SRAM target.
proc nearest_tap {x y delay} {
    global taps sram_target dbu
    set best ""
    set best_gap 1e9
    foreach reach {250 500 1000 4000} {
        foreach tap $taps {
            lassign $tap net tap_x tap_y arrival
            if {abs($tap_x - $x) + abs($tap_y - $y) > $reach * $dbu} continue
            set gap [expr {abs($arrival + $delay - $sram_target)}]
            if {$gap < $best_gap} {
                set best_gap $gap
                set best $tap
            }
        }
        if {$best_gap < 0.05} break
    }
    if {$best eq ""} {
        error "clock tree: no tap for the SRAM clocks near $x $y"
    }
    return $best
}

set row_pitch [[[lindex [$block getRows] 0] getSite] getHeight]

# One buffer drives the SRAMs whose clock pins face each other across a
# channel; the lowest reference SRAM gets one of its own.
set channels [dict create]
foreach inst $sram_clock_pins {
    set box [$inst getBBox]
    set key [list [$box xMin] [$box yMin]]
    if {[$inst getOrient] eq "MX"} {
        foreach partner $sram_clock_pins {
            set above [$partner getBBox]
            set gap [expr {[$above yMin] - [$box yMax]}]
            if {[$partner getOrient] eq "R0" && [$above xMin] == [$box xMin] && $gap > 0
                    && $gap < 1.5 * $channel_height * $dbu} {
                set key [list [$above xMin] [$above yMin]]
            }
        }
    }
    dict lappend channels $key $inst
}

# The buffer of a channel stands by its tap, so that its strong output
# takes the long wire to the SRAM pins. Two further passes move each buffer
# to the tap that suits the delay that its own branch showed.
set buffers {}
set index 0
dict for {key insts} $channels {
    set x 0.0
    set y 0.0
    set pins {}
    foreach inst $insts {
        set pin_box [[$inst findITerm A_CLK] getBBox]
        set x [expr {$x + [$pin_box xCenter]}]
        set y [expr {$y + [$pin_box yCenter]}]
        lappend pins "[$inst getName]/A_CLK"
    }
    set x [expr {$x / [llength $insts]}]
    set y [expr {$y / [llength $insts]}]
    lassign [nearest_tap $x $y $sram_buffer_delay] tap tap_x tap_y

    foreach inst $insts {
        [$inst findITerm A_CLK] connect $tap
    }
    set buffer [insert_buffer -buffer_cell $sram_clock_buffer -load_pins $pins \
        -location [list [expr {$tap_x / $dbu}] [expr {$tap_y / $dbu}]] \
        -buffer_name sram_clock_$index -net_name sram_clock_$index]
    lappend buffers [list [$block findInst [get_full_name $buffer]] [lindex $insts 0] $x $y]
    incr index
}
detailed_placement
estimate_parasitics -placement

for {set pass 0} {$pass < 2} {incr pass} {
    foreach entry $buffers {
        lassign $entry buffer sram x y
        set input [$buffer findITerm A]
        set delay [expr {[clock_arrival "[$sram getName]/A_CLK"] - [clock_arrival "[$buffer getName]/A"]}]
        lassign [nearest_tap $x $y $delay] tap tap_x tap_y
        if {[$tap getName] ne [[$input getNet] getName]} {
            $input disconnect
            $input connect $tap
            $buffer setLocation $tap_x $tap_y
        }
    }
    detailed_placement
    estimate_parasitics -placement
}
estimate_parasitics -placement

set sram_latencies {}
foreach inst $sram_clock_pins {
    set arrival [clock_arrival "[$inst getName]/A_CLK"]
    if {$arrival eq ""} {
        error "clock tree: no clock reaches [$inst getName]"
    }
    lappend sram_latencies $arrival
}
set sram_latency [expr {[tcl::mathop::+ {*}$sram_latencies] / [llength $sram_latencies]}]
puts [format "clock tree: registers %.3f ns, SRAMs %.3f ns (%.3f to %.3f), advance %.3f ns, %d buffers" \
    $register_latency $sram_latency [tcl::mathfunc::min {*}$sram_latencies] \
    [tcl::mathfunc::max {*}$sram_latencies] [expr {$register_latency - $sram_latency}] [llength $buffers]]

# ----------------------------------------------------------------------------
# Timing repair behind the tree
# ----------------------------------------------------------------------------
# The port budgets now count from the tree's mean arrival, so the
# constraints are read again before the repair.
source $::env(SDC_FILE)
estimate_parasitics -placement
repair_design -max_utilization [expr {100 * $utilization_max}]
repair_timing -setup -max_utilization [expr {100 * $utilization_max}]
repair_timing -hold -hold_margin $hold_margin -max_utilization [expr {100 * $utilization_max}]
repair_design -max_utilization [expr {100 * $utilization_max}]
detailed_placement
check_placement

estimate_parasitics -placement
report_cts -out_file $report_dir/cts.rpt
report_clock_skew > $report_dir/cts.skew.rpt
report_clock_latency > $report_dir/cts.latency.rpt
write_figures [dict create \
    register_latency_ns [format %.3f [mean_clock_arrival clk slow]] \
    sram_latency_ns     [format %.3f $sram_latency]]
write_timing_reports

write_db $::env(OUTPUT_DB)
