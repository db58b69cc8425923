# ============================================================================
# power_breakdown.tcl  Power of every cell of one bench case
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl

set activity       $::env(POWER_SAIF)
set spef           [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
set annotation_min 95.0

foreach input [concat [list $::env(POWER_DEF) $activity] $spef] {
    if {![file exists $input] || [file size $input] == 0} {
        puts "FAIL power-breakdown: input missing or empty ($input)"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Layout at the typical corner
# ----------------------------------------------------------------------------
set kit_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit_libs/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $sram_lib_dir/${sram_master}_typ_1p20V_25C.lib

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(POWER_DEF)

# A placed layout has no SPEF and no clock tree yet, so its wires are
# estimated with the flow's wire RC and its clock stays ideal, as in
# power_check.tcl.
set SIGNOFF_MODE func
set clock_tree_built [expr {$spef ne ""}]
read_sdc $::env(SDC_FILE)
if {$spef ne ""} {
    read_spef $spef
} else {
    source $wire_rc_script
    estimate_parasitics -placement
}

set scene [sta::cmd_scene]

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
if {[catch {read_saif -scope $::env(POWER_SCOPE) $activity} message]} {
    puts "FAIL power-breakdown: activity unreadable ($message)"
    exit 1
}
with_output_to_variable annotation_text {report_activity_annotation}
if {![regexp {saif\s+(\d+)} $annotation_text -> annotated]
    || ![regexp {unannotated\s+(\d+)} $annotation_text -> unannotated]} {
    puts "FAIL power-breakdown: no pin annotated from $activity under $::env(POWER_SCOPE)"
    exit 1
}
set pins [expr {$annotated + $unannotated}]
set share [expr {$pins > 0 ? 100.0 * $annotated / $pins : 0.0}]
if {$share < $annotation_min} {
    puts [format "FAIL power-breakdown: activity covers %.1f%% of %d pins, at least %.0f%% needed" \
        $share $pins $annotation_min]
    exit 1
}

# ----------------------------------------------------------------------------
# Design groups
# ----------------------------------------------------------------------------
set groups {total register combinational clock macro pad}
set design [sta::design_power $scene]
set file [open $::env(BREAKDOWN_GROUPS) w]
puts $file "pins $annotated $pins"
foreach group $groups values [lmap {a b c d} $design {list $a $b $c $d}] {
    puts $file "group $group $values"
}
close $file

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
set area_of [dict create]
set cells 0
set file [open $::env(BREAKDOWN_CELLS) w]
puts $file [join {instance master area internal switching leakage total} \t]
foreach inst [get_cells *] {
    set lib_cell [get_lib_cells -quiet -of_objects $inst]
    if {$lib_cell eq ""} {
        continue
    }
    set master [get_property $lib_cell name]
    if {![dict exists $area_of $master]} {
        dict set area_of $master [get_property $lib_cell area]
    }
    set power [sta::instance_power $inst $scene]
    puts $file [join [concat [list [get_full_name $inst] $master [dict get $area_of $master]] $power] \t]
    incr cells
}
close $file
puts [format "power-breakdown: %d cells, %.3f mW, %.1f%% of %d pins annotated" \
    $cells [expr {1000.0 * [lindex $design 3]}] $share $pins]
