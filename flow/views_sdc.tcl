# ============================================================================
# views_sdc.tcl  Constraints of one mode as the layout reads them
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl

set top      $::env(DESIGN_TOP)
set view_dir $::env(VIEW_DIR)
set mode     $::env(VIEW_MODE)
set_thread_count $::env(FLOW_THREADS)

# Port delays count from the mean clock arrival, so the written file refers
# to a register clock pin picked at the slow corner on extracted wires.
set corner slow_1p08V_125C
read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
read_liberty $sram_lib_dir/${sram_master}_$corner.lib

read_db $::env(VIEW_DB)
read_spef $view_dir/${top}_$corner.spef

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(VIEW_SDC)

write_sdc $view_dir/${top}_$mode.sdc
