# ============================================================================
# sram_hold.tcl  Hold slack at each SRAM's inputs at the typical corner
# ============================================================================
# A report, not a check: it reads the hand-off views of the final layout
# (netlist, typical SPEF and functional constraints) with the typical
# Liberty of the cells and the SRAMs, and prints for each SRAM the worst
# hold slack over its address, data, bit mask and control inputs, with the
# clock tree propagated and no derating. The power run's simulation judges
# these inputs against the SRAM model's fixed hold limit of 1.0 ns; this
# report gives the slack against the Liberty's hold tables at the same
# corner. Run it from the project's root with OpenSTA:
#
#     sta -no_splash -exit checks/sram_hold.tcl
#
# VIEW_DIR names another views folder (default build/views).

set view_dir build/views
if {[info exists ::env(VIEW_DIR)]} {
    set view_dir $::env(VIEW_DIR)
}
set kit_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_master RM_IHPSG13_1P_256x48_c2_bm_bist

foreach file [list $view_dir/d2d.v $view_dir/d2d_typ_1p20V_25C.spef $view_dir/d2d_func.sdc] {
    if {![file exists $file]} {
        puts "FAIL sram_hold: $file is missing"
        exit 1
    }
}

read_liberty $kit_libs/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit_libs/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib
read_verilog $view_dir/d2d.v
link_design d2d
read_spef $view_dir/d2d_typ_1p20V_25C.spef
read_sdc $view_dir/d2d_func.sdc
set_propagated_clock [all_clocks]

set srams [get_cells -hierarchical -filter "ref_name == $sram_master"]
if {[llength $srams] != 11} {
    puts "FAIL sram_hold: [llength $srams] SRAMs found, 11 expected"
    exit 1
}
foreach sram $srams {
    set name [get_full_name $sram]
    set worst ""
    foreach pattern {A_ADDR* A_DIN* A_BM* A_MEN A_WEN A_REN} {
        foreach pin [get_pins $name/$pattern] {
            foreach path [find_timing_paths -path_delay min -to $pin -group_path_count 1] {
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < [lindex $worst 0]} {
                    set worst [list $slack [get_property $pin lib_pin_name]]
                }
            }
        }
    }
    if {$worst eq ""} {
        puts "FAIL sram_hold: no timed input at $name"
        exit 1
    }
    puts [format "%-70s %8.3f ns at %s" $name [lindex $worst 0] [lindex $worst 1]]
}
