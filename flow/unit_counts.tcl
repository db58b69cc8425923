# ============================================================================
# unit_counts.tcl  Cell count and area by unit from a flat netlist
# ============================================================================

set netlist [lindex $argv 0]
set lef_dir [file join $::env(PLATFORM_DIR) lef]

# Cell areas from the cell views
set areas [dict create]
foreach lef [glob $lef_dir/sg13g2_stdcell.lef $lef_dir/RM_IHPSG13_*.lef] {
    set file [open $lef]
    set macro ""
    while {[gets $file line] >= 0} {
        if {[regexp {^MACRO\s+(\S+)} $line -> macro]} continue
        if {$macro ne "" && [regexp {^\s+SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
            dict set areas $macro [expr {$width * $height}]
        }
    }
    close $file
}

# Instances, grouped by the name of their unit before the first dot
set counts [dict create]
set cell_areas [dict create]
set file [open $netlist]
while {[gets $file line] >= 0} {
    if {![regexp {^\s+(sg13g2_\S+|RM_IHPSG13_\S+)\s+\\?(\S+)\s+\($} $line -> cell instance]} continue
    set unit top
    regexp {^([^.]+)\.} $instance -> unit
    if {[string match RM_IHPSG13_* $cell]} {
        set unit "$unit SRAM"
    }
    dict incr counts $unit
    if {![dict exists $cell_areas $unit]} {
        dict set cell_areas $unit 0.0
    }
    dict set cell_areas $unit [expr {[dict get $cell_areas $unit] + [dict get $areas $cell]}]
}
close $file

set total_count 0
set total_area 0.0
puts [format "%-32s %10s %14s" unit cells "area (um2)"]
foreach unit [lsort [dict keys $counts]] {
    set count [dict get $counts $unit]
    set area  [dict get $cell_areas $unit]
    puts [format "%-32s %10d %14.0f" $unit $count $area]
    if {![string match "* SRAM" $unit]} {
        incr total_count $count
        set total_area [expr {$total_area + $area}]
    }
}
puts [format "%-32s %10d %14.0f" "standard cells" $total_count $total_area]
