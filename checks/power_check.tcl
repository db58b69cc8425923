# ============================================================================
# power_check.tcl  Idle and partial load power against full load
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl

set idle_limit    0.15
set partial_limit 0.55
set annotation_min 95.0
set failures      0

# ----------------------------------------------------------------------------
# Design at the typical corner
# ----------------------------------------------------------------------------
set kit_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit_libs/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $sram_lib_dir/${sram_master}_typ_1p20V_25C.lib

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set SIGNOFF_MODE func
read_sdc $::env(SDC_FILE)

source $wire_rc_script
estimate_parasitics -placement

set scene [sta::cmd_scene]

# Units by instance name
set unit_of [dict create]
set srams {}
foreach inst [get_cells *] {
    set name [get_full_name $inst]
    set unit [lindex [split $name .] 0]
    if {[string match clk* $name]} {
        set unit clock_tree
    } elseif {![string match u_* $unit]} {
        set unit buffers
    }
    if {[get_property [get_lib_cells -of_objects $inst] name] eq $sram_master} {
        lappend srams $inst
        set unit sram
    }
    dict lappend unit_of $unit $inst
}

proc milliwatts {watts} {
    format %.3f [expr {1000.0 * $watts}]
}

proc total_power {instances} {
    set sum 0.0
    foreach inst $instances {
        set sum [expr {$sum + [lindex [sta::instance_power $inst $::scene] 3]}]
    }
    return $sum
}

# ----------------------------------------------------------------------------
# Power of each case
# ----------------------------------------------------------------------------
set cases $::env(POWER_CASES)
set cell_power [dict create]
set unit_power [dict create]
foreach case $cases {
    set activity $::env(ACTIVITY_DIR)/$case.saif
    if {![file exists $activity]} {
        puts "FAIL check-power: no activity for $case ($activity)"
        exit 1
    }
    read_saif -scope $::env(ACTIVITY_SCOPE) $activity
    set annotation $::env(REPORT_DIR)/$case.annotation.rpt
    report_activity_annotation > $annotation
    set file [open $annotation]
    set text [read $file]
    close $file
    if {![regexp {saif\s+(\d+)} $text -> annotated] || ![regexp {unannotated\s+(\d+)} $text -> unannotated]} {
        puts "FAIL check-power: no annotation count for $case"
        exit 1
    }
    set share [expr {100.0 * $annotated / ($annotated + $unannotated)}]
    if {$share < $annotation_min} {
        puts [format "FAIL check-power: activity of %s covers %.1f%% of the pins, at least %.0f%% needed" \
            $case $share $annotation_min]
        exit 1
    }
    report_power > $::env(REPORT_DIR)/$case.power.rpt

    set design [sta::design_power $scene]
    set total [lindex $design 3]
    set sram [total_power $srams]
    dict set cell_power $case [expr {$total - $sram}]
    foreach unit [lsort [dict keys $unit_of]] {
        dict set unit_power $case $unit [total_power [dict get $unit_of $unit]]
    }
    puts [format "%-10s total %9s mW   SRAM %8s mW   standard cells %9s mW   pins annotated %.1f%%" \
        $case [milliwatts $total] [milliwatts $sram] [milliwatts [expr {$total - $sram}]] $share]
}

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------
puts ""
puts [format "%-18s %s" unit [join [lmap case $cases {format %12s $case}] ""]]
foreach unit [lsort [dict keys $unit_of]] {
    set row [format "%-18s" $unit]
    foreach case $cases {
        append row [format %12s [milliwatts [dict get $unit_power $case $unit]]]
    }
    puts $row
}
puts ""

# ----------------------------------------------------------------------------
# Ratios
# ----------------------------------------------------------------------------
set full [dict get $cell_power workload]
foreach {case limit} [list idle $idle_limit partial $partial_limit] {
    if {$case ni $cases} continue
    set ratio [expr {[dict get $cell_power $case] / $full}]
    set verdict [expr {$ratio <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr failures
    }
    puts [format "%s check-power: %s %.1f%% of full load (%s of %s mW standard-cell power), limit %.0f%%" \
        $verdict $case [expr {100.0 * $ratio}] [milliwatts [dict get $cell_power $case]] [milliwatts $full] \
        [expr {100.0 * $limit}]]
}
exit [expr {$failures > 0}]
