# ============================================================================
# views.tcl  Timing view of the macro in one mode and corner
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl

set top      $::env(DESIGN_TOP)
set view_dir $::env(VIEW_DIR)
set corner   $::env(VIEW_CORNER)
set mode     $::env(VIEW_MODE)
set_thread_count $::env(FLOW_THREADS)

# ----------------------------------------------------------------------------
# One corner
# ----------------------------------------------------------------------------
# Only this corner's libraries are loaded. With several corners in one
# session every view took the slow clock-to-output, which hides hold misses
# at the chip.
set sram_corner [dict get {
    slow_1p08V_125C  slow_1p08V_125C
    typ_1p20V_25C    typ_1p20V_25C
    fast_1p32V_m40C  fast_1p32V_m55C
} $corner]

read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
read_liberty $sram_lib_dir/${sram_master}_$sram_corner.lib

read_db $::env(VIEW_DB)
read_spef $view_dir/${top}_$corner.spef

# ----------------------------------------------------------------------------
# Constraints without driving cells
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(VIEW_SDC)

report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Port timing of this session
# ----------------------------------------------------------------------------
# Worst setup path from each input and to each output, for the read-back of
# the view: sign-off's report gives one start for each endpoint, so an
# input whose worst endpoint has a worse start elsewhere is not in it.
set ports [open $view_dir/work/${top}_${mode}_${corner}_ports.tsv w]
puts $ports "# way\tport\tslack\tport arrival\tother end"
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction eq "input"} {
        set paths [find_timing_paths -from $port -path_delay max]
    } else {
        set paths [find_timing_paths -to $port -path_delay max]
    }
    if {![llength $paths]} continue
    # One path for each path group: the worst of them
    set path [lindex $paths 0]
    foreach other $paths {
        if {[get_property $other slack] < [get_property $path slack]} {
            set path $other
        }
    }
    if {$direction eq "input"} {
        set arrival [get_property [lindex [get_property $path points] 0] arrival]
        set other [get_full_name [get_property $path endpoint]]
    } else {
        set arrival [get_property $path arrival]
        set other [get_full_name [get_property $path startpoint]]
    }
    puts $ports [join [list $direction $name [get_property $path slack] $arrival $other] "\t"]
}
close $ports

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------
write_timing_model -library_name ${top}_${mode}_$corner -cell_name $top $view_dir/${top}_${mode}_$corner.lib
