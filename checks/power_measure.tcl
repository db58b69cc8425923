# ============================================================================
# power_measure.tcl  Power of one bench case on the final layout
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl

set case           $::env(POWER_CASE)
set activity       $::env(POWER_SAIF)
set annotation_min 95.0

foreach input [list $::env(POWER_DEF) $::env(POWER_SPEF) $activity] {
    if {![file exists $input] || [file size $input] == 0} {
        puts "FAIL power: $case input missing or empty ($input)"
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

set SIGNOFF_MODE func
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(POWER_SPEF)

set scene [sta::cmd_scene]

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
# A SAIF file cut short can still annotate the pins ahead of the cut, so the
# share of annotated pins is checked as well as the read itself.
if {[catch {read_saif -scope $::env(POWER_SCOPE) $activity} message]} {
    puts "FAIL power: $case activity unreadable ($message)"
    exit 1
}
set annotation_file [file rootname $::env(POWER_FIGURES)].annotation.rpt
report_activity_annotation > $annotation_file
set file [open $annotation_file]
set annotation_text [read $file]
close $file
if {![regexp {saif\s+(\d+)} $annotation_text -> annotated]
    || ![regexp {unannotated\s+(\d+)} $annotation_text -> unannotated]} {
    puts "FAIL power: $case has no annotation count"
    exit 1
}
set pins [expr {$annotated + $unannotated}]
set share [expr {$pins > 0 ? 100.0 * $annotated / $pins : 0.0}]
if {$share < $annotation_min} {
    puts [format "FAIL power: %s activity covers %.1f%% of %d pins, at least %.0f%% needed" \
        $case $share $pins $annotation_min]
    exit 1
}

# ----------------------------------------------------------------------------
# Design and groups
# ----------------------------------------------------------------------------
report_power -digits 4 > $::env(POWER_REPORT)

set groups {total register combinational clock macro pad}
set design [sta::design_power $scene]
if {[llength $design] != 4 * [llength $groups]} {
    puts "FAIL power: $case design power has [llength $design] values"
    exit 1
}

# ----------------------------------------------------------------------------
# Units by instance name
# ----------------------------------------------------------------------------
set unit_power [dict create]
set sram_power [dict create]
foreach inst [get_cells *] {
    set lib_cell [get_lib_cells -quiet -of_objects $inst]
    if {$lib_cell eq ""} {
        continue
    }
    set name   [get_full_name $inst]
    set master [get_property $lib_cell name]
    set power  [sta::instance_power $inst $scene]
    if {$master eq $sram_master} {
        dict set sram_power $name $power
        continue
    }
    if {[string match clk* $name] || [string match sram_clock* $name]} {
        set unit clock_tree
    } elseif {[string match {u_*.*} $name]} {
        set unit [lindex [split $name .] 0]
    } elseif {[regexp {^sg13g2_(fill|decap|antenna)} $master]} {
        set unit fill_and_diodes
    } else {
        set unit layout_buffers
    }
    set sum [expr {[dict exists $unit_power $unit] ? [dict get $unit_power $unit] : {0 0 0 0}}]
    dict set unit_power $unit [lmap a $sum b $power {expr {$a + $b}}]
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
set file [open $::env(POWER_FIGURES) w]
puts $file "case $case"
puts $file "def $::env(POWER_DEF)"
puts $file "spef $::env(POWER_SPEF)"
puts $file "saif $activity"
puts $file "scope $::env(POWER_SCOPE)"
puts $file "pins $annotated $pins"
foreach group $groups values [lmap {a b c d} $design {list $a $b $c $d}] {
    puts $file "group $group $values"
}
dict for {unit values} $unit_power {
    puts $file "unit $unit $values"
}
dict for {name values} $sram_power {
    puts $file "sram $name $values"
}
close $file
puts [format "power: %s %.3f mW, %.1f%% of %d pins annotated" \
    $case [expr {1000.0 * [lindex $design 3]}] $share $pins]
