# ============================================================================
# final.tcl  Final database and DEF of the routed macro
# ============================================================================

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common.tcl

# Every supply pin, fill cells too, on its net
global_connect

# The wire estimates of the session replaced the technology's via
# resistances, which an extraction from this database must have
dict for {layer ohms} [lef_cut_resistances] {
    [$tech findLayer $layer] setResistance $ohms
}

write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def

# ----------------------------------------------------------------------------
# Reset tree figures
# ----------------------------------------------------------------------------
# The parasitics are those of the last extraction of the ECO
foreach corner [dict keys $extraction_capacitance_scale] {
    read_spef -corner $corner $report_dir/eco_$corner.spef
}

set reset_pins [get_pins -of_objects [get_nets reset_tree_0_*] -filter "direction==input"]

proc worst_path_slack {delay corner pins} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -to $pins -group_path_count 1]
    if {[llength $paths] == 0} {
        return "none"
    }
    format %.3f [get_property [lindex $paths 0] slack]
}

set report [open $report_dir/reset_tree.rpt w]
puts $report [format "%-6s %-14s %7s %7s %10s %10s %11s" level cell buffers fanout "wire um" "slew ns" "arrival ns"]
set levels [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^reset_buffer_(\d+)_\d+$} [$inst getName] -> level]} {
        dict lappend levels $level $inst
    }
}
foreach level [lsort -integer [dict keys $levels]] {
    set insts [dict get $levels $level]
    set fanout 0
    set wire 0.0
    set slew 0.0
    set arrival 0.0
    foreach inst $insts {
        set net [[$inst findITerm X] getNet]
        set loads [expr {[llength [$net getITerms]] - 1}]
        set fanout [expr {max($fanout, $loads)}]
        if {[$net getWire] ne "NULL"} {
            set wire [expr {max($wire, [microns [[$net getWire] getLength]])}]
        }
        foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction==input"] {
            set slew [expr {max($slew, [get_property $pin slew_max])}]
            set arrival [expr {max($arrival, [get_property $pin arrival_max])}]
        }
    }
    puts $report [format "%-6d %-14s %7d %7d %10.0f %10.3f %11.3f" $level \
        [[[lindex $insts 0] getMaster] getName] [llength $insts] $fanout $wire $slew $arrival]
}
puts $report ""
foreach corner [dict keys $corner_libs] {
    puts $report [format "%-5s recovery slack %s ns, removal slack %s ns, %d reset pins" $corner \
        [worst_path_slack max $corner $reset_pins] [worst_path_slack min $corner $reset_pins] [llength $reset_pins]]
}
close $report

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------
set report [open $report_dir/tie_nets.rpt w]
set tie_nets 0
set fanout_max 0
set longest 0.0
set longest_net ""
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        incr tie_nets
        set fanout_max [expr {max($fanout_max, [llength [$net getITerms]] - 1)}]
        if {[$net getWire] ne "NULL" && [microns [[$net getWire] getLength]] > $longest} {
            set longest [microns [[$net getWire] getLength]]
            set longest_net [$net getName]
        }
    }
}
puts $report [format "tie nets %d, largest fanout %d, longest %.1f um (%s)" $tie_nets $fanout_max $longest $longest_net]
close $report
