# ============================================================================
# scan_stitch.tcl  Scan chains stitched by location, scan enable wired
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

set scan_masters [dict values $scan_cell_map]

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

# Removes tie cells and buffers left driving nothing
proc remove_dangling {} {
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [$::block getInsts] {
            set name [[$inst getMaster] getName]
            if {![string match sg13g2_tie* $name] && ![string match sg13g2_buf_* $name]} continue
            set loads 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL"} continue
                incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            }
            if {$loads == 0} {
                set outputs {}
                foreach iterm [$inst getITerms] {
                    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                        lappend outputs [$iterm getNet]
                    }
                }
                odb::dbInst_destroy $inst
                foreach net $outputs {
                    odb::dbNet_destroy $net
                }
                incr removed
                set again 1
            }
        }
    }
    return $removed
}

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
set scan_enable [port_net scan_en]
set scan_mode   [port_net scan_mode]
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
        lappend flops $inst
        [$inst findITerm SCE] connect $scan_enable
    }
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# Each chain takes one band of rows, runs east along its lower half and
# back west along its upper half, so it starts and ends by the west pins.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set first_stages {}
set second_stages {}
set placed_flops {}
foreach inst $flops {
    if {[string match $synchronizer_second [$inst getName]]} {
        lappend second_stages $inst
        continue
    }
    if {[string match $synchronizer_first [$inst getName]]} {
        lappend first_stages $inst
    }
    lappend placed_flops [list $inst {*}[centre $inst]]
}
if {[llength $first_stages] != [llength $second_stages]} {
    error "scan stitching: [llength $first_stages] synchronizer first stages against [llength $second_stages] second stages"
}
set following [dict create]
foreach first [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $first_stages] \
        second [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $second_stages] {
    dict set following $first $second
}

set placed_flops [lsort -integer -index 2 $placed_flops]
set flop_count [llength $placed_flops]
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set first [expr {$chain * $flop_count / $scan_chain_count}]
    set last  [expr {($chain + 1) * $flop_count / $scan_chain_count - 1}]
    set band  [lrange $placed_flops $first $last]
    set half  [expr {[llength $band] / 2}]
    set outward [lsort -integer -increasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set inward  [lsort -integer -decreasing -index 1 [lrange $band $half end]]
    set order {}
    foreach entry [concat $outward $inward] {
        set inst [lindex $entry 0]
        lappend order $inst
        # The second stage of a synchronizer follows its first stage, so
        # that no chain ends on a first stage and it feeds no other flop.
        if {[dict exists $following $inst]} {
            lappend order [dict get $following $inst]
        }
    }
    lappend chains $order
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
set report [open $report_dir/scan_chains.txt w]
puts $report [format "%-6s %8s  %-50s %s" chain flops first last]
set chain 0
foreach order $chains {
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $order {
        [$inst findITerm SCD] connect $previous
        set output [$inst findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${chain}_[llength [$block getNets]]"]
            $output connect $previous
        }
    }

    # The scan output leaves its tie cell for a gate that passes the last
    # flop only in scan mode. The chains end on flops without reset, so in
    # functional operation the port stays low, as the RTL ties it, and the
    # last flop's own net carries one more gate input, placed beside it.
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {[$out_port getNet] ne "NULL"} {
        $out_port disconnect
    }
    lassign [centre [lindex $order end]] x y
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_gate] "scan_out_gate_$chain"]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_mode
    set out_net [odb::dbNet_create $block "scan_out_net_$chain"]
    [$gate findITerm X] connect $out_net
    $out_port connect $out_net

    puts $report [format "%-6d %8d  %-50s %s" $chain [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
    incr chain
}
close $report

global_connect
puts "scan stitching: [remove_dangling] tie cells and buffers removed"
puts "scan stitching: [llength $flops] flops in $scan_chain_count chains"

write_db $::env(OUTPUT_DB)
