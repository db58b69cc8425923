# ============================================================================
# power_delays.tcl  Layout delays for the activity simulations
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl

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

# Nominal delays, without the derates of the sign-off margin
unset_timing_derate

# ----------------------------------------------------------------------------
# Delays and clock latency
# ----------------------------------------------------------------------------
write_sdf -digits 4 -no_timestamp $::env(POWER_SDF)

set latency [mean_clock_arrival clk]
if {$latency <= 0.0} {
    error "power_delays: no clock latency from the layout"
}
set file [open $::env(POWER_LATENCY) w]
puts $file [format %.4f $latency]
close $file
puts [format "power_delays: mean register clock latency %.3f ns" $latency]
