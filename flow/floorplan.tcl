# ============================================================================
# floorplan.tcl  Outline, SRAM stacks, tracks and placement blockages
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
foreach library [[ord::get_db] getLibs] {
    set found [$library findSite $site_name]
    if {$found ne "NULL"} {
        set site $found
    }
}
set site_width  [microns [$site getWidth]]
set row_height  [microns [$site getHeight]]

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend srams $inst
    }
}
set sram_master_db [[lindex $srams 0] getMaster]
set sram_width     [microns [$sram_master_db getWidth]]
set sram_height    [microns [$sram_master_db getHeight]]

set die_width   [expr {$core_width + 2 * $core_margin_x}]
set die_height  [expr {$core_height + 2 * $core_margin_y}]

set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$core_margin_x + $core_width}]
set core_y1 [expr {$core_margin_y + $core_height}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
    -site      $site_name

set synthesized_area [cell_area_um2]
set macro_area       [macro_area_um2]
puts [format "floorplan: cells %.0f um2, SRAMs %.0f um2, die %.2f x %.2f um, starting utilization %.1f%%" \
    $synthesized_area $macro_area $die_width $die_height \
    [expr {100.0 * ($synthesized_area + $macro_area) / ($core_width * $core_height)}]]

# ----------------------------------------------------------------------------
# Routing tracks
# ----------------------------------------------------------------------------
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_x_pitch -y_offset 0 -y_pitch $track_y_pitch
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ----------------------------------------------------------------------------
# SRAM stacks
# ----------------------------------------------------------------------------
set reference_srams {}
set test_srams {}
foreach entry [lsort -dictionary -index 0 [lmap inst $srams {list [$inst getName] $inst}]] {
    set inst [lindex $entry 1]
    if {[string match -nocase $reference_pattern [$inst getName]]} {
        lappend reference_srams $inst
    } elseif {[string match -nocase $test_pattern [$inst getName]]} {
        lappend test_srams $inst
    }
}
if {[llength $reference_srams] != 7 || [llength $test_srams] != 4} {
    error "floorplan: found [llength $reference_srams] reference and [llength $test_srams] test SRAMs, expected 7 and 4"
}

proc snap_down {value origin step} {
    expr {$origin + floor(($value - $origin) / $step + 1e-9) * $step}
}

set sram_back_gap [expr {$nwell_space_different_net - 2 * $sram_nwell_back_inset}]

# Places a stack from the top edge down. Orientation R0 has the pins on
# the south edge, MX on the north edge; a channel follows every R0 that
# has an SRAM below it, so each R0 faces an MX across it, and each MX
# stands back to back with the R0 below it.
proc place_stack {srams x top} {
    global sram_height channel_height sram_back_gap core_y0 row_height
    set y_top $top
    set placed {}
    set index 0
    foreach inst $srams {
        set orientation [lindex {R0 MX} [expr {$index % 2}]]
        set y [snap_down [expr {$y_top - $sram_height}] $core_y0 $row_height]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        lappend placed [list [$inst getName] $orientation $x $y]
        if {$orientation eq "R0"} {
            set y_top [expr {$y - $channel_height}]
        } else {
            set y_top [expr {$y - $sram_back_gap}]
        }
        incr index
    }
    return $placed
}

set reference_x [snap_down [expr {($core_x0 + $core_x1 - $sram_width) / 2}] $core_x0 $site_width]
set test_x      [snap_down [expr {$core_x1 - $test_stack_margin - $sram_width}] $core_x0 $site_width]

set stacks [dict create \
    reference [place_stack $reference_srams $reference_x $core_y1] \
    test      [place_stack $test_srams $test_x $core_y1]]

dict for {name placed} $stacks {
    foreach entry $placed {
        puts [format "floorplan: %-9s %-60s %-2s %9.2f %9.2f" $name {*}$entry]
    }
}

# ----------------------------------------------------------------------------
# Placement blockages
# ----------------------------------------------------------------------------
# The rows are cut around each SRAM and its halo, but global placement
# reads no rows and left registers over the SRAMs, which the first
# legalizing then moved by up to 590 um. A hard blockage over each SRAM
# and its halo keeps global placement off them.
foreach inst $srams {
    set box [$inst getBBox]
    create_blockage -region [list \
        [expr {[microns [$box xMin]] - $macro_halo_x}] [expr {[microns [$box yMin]] - $macro_halo_y}] \
        [expr {[microns [$box xMax]] + $macro_halo_x}] [expr {[microns [$box yMax]] + $macro_halo_y}]]
}

# The read registers and the SRAM pin drivers stand in the bands along the
# pin edges, which global placement holds for them, and the logic around
# them in a few free rows beside each band. The middle of each channel is
# kept free for the routes into it. It is blocked outright: the legalizer
# takes a blockage with a density limit as a full one, and so moved every
# cell that global placement had left there (2,816 cells, 190 um on
# average).
set edge_band [expr {$macro_halo_y + ($capture_rows + $channel_free_rows) * $row_height}]
dict for {name placed} $stacks {
    foreach {upper lower} $placed {
        if {$lower eq ""} break
        set channel_top    [expr {[lindex $upper 3] - $edge_band}]
        set channel_bottom [expr {[lindex $lower 3] + $sram_height + $edge_band}]
        set x0 [lindex $upper 2]
        if {$channel_top > $channel_bottom} {
            create_blockage -region [list $x0 $channel_bottom [expr {$x0 + $sram_width}] $channel_top]
        }
    }
}

write_db $::env(OUTPUT_DB)
