# ============================================================================
# global_place.tcl  Timing-driven global placement
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

# ----------------------------------------------------------------------------
# Capture registers and pin drivers at the SRAM pins
# ----------------------------------------------------------------------------
# Each SRAM output is registered with no logic in between, and the access
# time leaves little of the cycle, so these registers are held in a band
# of rows along the pin edge of their SRAM (south for R0, north for MX).
# The cells that drive the SRAM inputs join the band too. Global placement
# pulled them over the SRAM, and the legalizer, which keeps other cells
# out of a band, then moved them by up to 330 um. A driver shared by the
# SRAMs of a channel joins the band of the SRAM with most of its pins.
set row          [lindex [$block getRows] 0]
set row_pitch    [[$row getSite] getHeight]
set row_origin   [lindex [$row getOrigin] 1]
set band_depth   [expr {$capture_rows * $row_pitch}]
set halo         [expr {round($macro_halo_y * $dbu)}]
set halo_x       [expr {round($macro_halo_x * $dbu)}]
set srams        {}
set captured     0
set driver_pins  [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    lappend srams $inst
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set y1 [expr {$row_origin + (([$box yMin] - $halo - $row_origin) / $row_pitch) * $row_pitch}]
        set y0 [expr {$y1 - $band_depth}]
    } else {
        set y0 [expr {$row_origin + (([$box yMax] + $halo - $row_origin + $row_pitch - 1) / $row_pitch) * $row_pitch}]
        set y1 [expr {$y0 + $band_depth}]
    }
    set region [odb::dbRegion_create $block "capture_[$inst getName]"]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [$box xMin] $y0 [$box xMax] $y1
    set group [odb::dbGroup_create $region "capture_[$inst getName]"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set pin [[$iterm getMTerm] getName]
        if {[string match {A_DOUT*} $pin]} {
            foreach load [$net getITerms] {
                set register [$load getInst]
                if {[[$load getMTerm] getName] eq "D" && [[$register getMaster] getName] in [dict values $scan_cell_map]} {
                    $group addInst $register
                    incr captured
                }
            }
        } elseif {$pin ne "A_CLK"} {
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal]} {
                    dict incr driver_pins [list [$driver getInst] $group]
                }
            }
        }
    }
}

set best [dict create]
dict for {key pins} $driver_pins {
    lassign $key driver group
    if {![dict exists $best $driver] || $pins > [lindex [dict get $best $driver] 1]} {
        dict set best $driver [list $group $pins]
    }
}
dict for {driver entry} $best {
    if {[$driver getGroup] eq "NULL"} {
        [lindex $entry 0] addInst $driver
    }
}
puts "global placement: $captured capture registers and [dict size $best] pin drivers held at their SRAM pins"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
plan_sram_clock
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_placement -timing_driven -routability_driven \
    -density $placement_density -overflow $placement_overflow -random_seed $placement_seed

# Cells that global placement leaves over an SRAM or its halo
set over_macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach sram $srams {
        set area [$sram getBBox]
        if {$x > [$area xMin] - $halo_x && $x < [$area xMax] + $halo_x
                && $y > [$area yMin] - $halo && $y < [$area yMax] + $halo} {
            incr over_macros
            break
        }
    }
}
puts "global placement: $over_macros cells over the SRAMs and their halos"

estimate_parasitics -placement
write_figures [dict create cells_over_srams $over_macros]

write_db $::env(OUTPUT_DB)
