# ============================================================================
# global_place.tcl  Timing-driven global placement
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

# ----------------------------------------------------------------------------
# Capture registers at the SRAM pins
# ----------------------------------------------------------------------------
# Each SRAM output is registered with no logic in between, and the access
# time leaves little of the cycle, so these registers are held in a band
# of rows along the pin edge of their SRAM (south for R0, north for MX).
set row          [lindex [$block getRows] 0]
set row_pitch    [[$row getSite] getHeight]
set row_origin   [lindex [$row getOrigin] 1]
set band_depth   [expr {$capture_rows * $row_pitch}]
set halo         [expr {round($macro_halo_y * $dbu)}]
set captured     0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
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
        if {![string match {A_DOUT*} [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach load [$net getITerms] {
            set register [$load getInst]
            if {[[$load getMTerm] getName] eq "D" && [[$register getMaster] getName] in [dict values $scan_cell_map]} {
                $group addInst $register
                incr captured
            }
        }
    }
}
puts "global placement: $captured capture registers held at their SRAM pins"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
plan_sram_clock
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_placement -timing_driven -routability_driven \
    -density $placement_density -random_seed $placement_seed

estimate_parasitics -placement
write_figures

write_db $::env(OUTPUT_DB)
