# ============================================================================
# scan_insert.tcl  Replacement of every flip-flop by its scan twin
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

# The scan inputs stay open here and are joined when the chains are
# stitched by location, after global placement.
set db [ord::get_db]
set scan_masters [dict create]
dict for {plain scan} $scan_cell_map {
    dict set scan_masters $plain [$db findMaster $scan]
}

# The scan twins have two pins more, so each flop is made anew under its
# own name and wired to the nets of the old one.
proc replace_flop {inst master} {
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set replacement [odb::dbInst_create $::block $master $name]
    foreach {pin net} $connections {
        [$replacement findITerm $pin] connect $net
    }
}

set flops {}
foreach inst [$block getInsts] {
    if {[dict exists $scan_masters [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
set swapped [dict create]
foreach inst $flops {
    set name [[$inst getMaster] getName]
    replace_flop $inst [dict get $scan_masters $name]
    dict incr swapped $name
}

set remaining 0
foreach inst [$block getInsts] {
    if {[dict exists $scan_masters [[$inst getMaster] getName]]} {
        incr remaining
    }
}
if {$remaining} {
    error "scan insertion: $remaining flip-flops left without scan"
}

# ----------------------------------------------------------------------------
# Clock gate test enables
# ----------------------------------------------------------------------------
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

# Follows a net back through buffers to the pin that drives it
proc net_source {net} {
    while 1 {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return [list none ""]
        }
        set master [$driver getMaster]
        if {![string match sg13g2_buf_* [$master getName]]} {
            return [list cell [$master getName]]
        }
        set net [[$driver findITerm A] getNet]
    }
}

set scan_enable [port_net scan_en]

# Leaf clock gates from synthesis have their test enable tied low; the
# unit gates of the RTL are already on scan_en.
set joined_gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_master} continue
    set test_enable [$inst findITerm SCE]
    set net [$test_enable getNet]
    set source [expr {$net eq "NULL" ? {none ""} : [net_source $net]}]
    if {$source eq [list port scan_en]} continue
    if {[lindex $source 0] ne "none" && $source ne {cell sg13g2_tielo}} {
        error "scan insertion: test enable of [$inst getName] is driven by $source"
    }
    if {$net ne "NULL"} {
        $test_enable disconnect
    }
    $test_enable connect $scan_enable
    incr joined_gates
}
puts "scan insertion: $joined_gates clock gates joined to scan_en"

dict for {name count} $swapped {
    puts [format "scan insertion: %6d %s -> %s" $count $name [dict get $scan_cell_map $name]]
}

write_db $::env(OUTPUT_DB)
