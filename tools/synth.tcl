# ============================================================================
# synth.tcl  Synthesis of the d2d netlist
# ============================================================================

set top          $::env(DESIGN_TOP)
set rtl_files    $::env(RTL_FILES)
set sdc_file     $::env(SDC_FILE)
set netlist      $::env(SYNTH_NETLIST)
set report_dir   $::env(SYNTH_REPORTS)
set platform_dir $::env(PLATFORM_DIR)
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram         RM_IHPSG13_1P_256x48_c2_bm_bist

set_thread_count $::env(FLOW_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The SRAM's view goes last, because the first Liberty file sets the units.
# It is the kit's own copy, whose read data pins have the right load limit.
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_lib_dir/${sram}_slow_1p08V_125C.lib

# Wires come from the technology, not from the Liberty wire-load model
read_lef -tech $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/$sram.lef

# Scan flops are inserted in layout, latches and three-state drivers have
# no place in the design, and the delay cells are left to hold repair.
set_dont_use {
    sg13g2_sdf*
    sg13g2_dl*
    sg13g2_ebufn_*
    sg13g2_einvn_*
    sg13g2_sighold
    sg13g2_lgcp_1
    sg13g2_antennanp
    sg13g2_dfrbp_2
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_rtl -top $top {*}$rtl_files

# Registers keep their names and stored polarity, so that the netlist pairs
# with the RTL register by register.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Cells stay grouped by unit, which gives the cell count of each unit
set_keep_hierarchy -all -across

# Leaf clock gates from register enables; the scan enable is joined to
# their test enables at scan insertion. Left to its own choice, synthesis
# gave each gate about five registers, and the layout's tree still put two
# inverters behind nearly every one of the 2,460 gates (run record
# "Full-load power of release 1.1 by cause", section 5). With -max_bits
# synthesis counts on no tree behind a gate within the limit and gives most
# gates eight registers, the cells' fanout limit; -max_bits 8, 16 and 32
# give the same netlist.
set_clock_gating -cells sg13g2_slgcp_1 -max_bits 32

read_sdc -read_dir /opt/signoff $sdc_file

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
synthesize -effort high

report_results            > $report_dir/synth_results.txt
report_cell_usage         > $report_dir/synth_cells_by_module.txt
report_cell_usage -flat   > $report_dir/synth_cells.txt
report_design_area        > $report_dir/synth_area.txt
report_checks -path_count 20 > $report_dir/synth_paths.txt

write_netlist -flat -paths $netlist
