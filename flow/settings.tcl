# ============================================================================
# settings.tcl  Layout settings of the d2d macro, by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
set platform_dir $::env(PLATFORM_DIR)
set sram_master  RM_IHPSG13_1P_256x48_c2_bm_bist

set tech_lef    $platform_dir/lef/sg13g2_tech.lef
set cell_lefs   [list $platform_dir/lef/sg13g2_stdcell.lef $platform_dir/lef/$sram_master.lef]

# The SRAM views come from the kit's own folder: the flow platform's copy
# gives the read data pins a capacitance limit of 6.4e-14 pF, not 0.064.
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

set corner_libs [dict create \
    slow [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $sram_lib_dir/${sram_master}_slow_1p08V_125C.lib] \
    fast [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
               $sram_lib_dir/${sram_master}_fast_1p32V_m55C.lib]]

set wire_rc_script $platform_dir/setRC.tcl
set site_name      CoreSite

# Cells that layout must not add
set dont_use_cells {
    sg13g2_sighold
    sg13g2_lgcp_1
    sg13g2_dfrbp_2
    sg13g2_ebufn_*
    sg13g2_einvn_*
    sg13g2_dllr*
    sg13g2_dlh*
    sg13g2_antennanp
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The outline was sized at the RTL freeze from 63% starting utilization
# and is held since, so that a later netlist cannot move it.
set core_width          3059.04
set core_height         1530.90
set core_margin_x       12.00
set core_margin_y       15.12
set core_utilization    0.63
set core_aspect         2.0

# Macro stacks. Each pair faces across a pin channel that opens east and
# west; the lowest reference SRAM faces south into the core.
set reference_pattern   {*reference*}
set test_pattern        {*test*}
set channel_height      100.0
set test_stack_margin   90.0
set macro_halo_x        10.0
set macro_halo_y        4.0
set capture_rows        4
set channel_free_rows   3

# SRAMs back to back. The NWell of the array columns ends on the back edge,
# and the wells of two SRAMs need the kit's space between NWells of
# different nets (NW.b1) unless a deck joins them, so the back edges stand
# at least that far apart, rounded up to the row grid (2.18 um).
set nwell_space_different_net 1.80
set sram_nwell_back_inset     0.0

# Routing tracks of the cell grid (the kit's own miss it)
set track_x_pitch       0.48
set track_y_pitch       0.42
set signal_layers       Metal2-Metal5
set routing_layer_min   Metal1
set routing_layer_max   Metal5

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set south_pin_layer     Metal2
set west_pin_layer      Metal3
set stream_pin_span     {0.22 0.62}
set defect_pin_span     {0.78 0.98}
set west_pin_span       {0.30 0.70}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_cell_map {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_chain_count    16
set clock_gate_master   sg13g2_slgcp_1
set scan_out_gate       sg13g2_and2_1
set synchronizer_first  {*u_reset_sync*first_stage*}
set synchronizer_second {*u_reset_sync*second_stage*}
set bypass_master       sg13g2_mux2_*

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width          0.44
set top_strap_width     2.2
set top_strap_pitch     75.6
set top_strap_offset    13.6
set macro_strap_width   2.0
set macro_strap_spacing 2.0
set macro_strap_pitch   30.0
set macro_strap_offset  5.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Global placement stops at half the usual overflow: at 0.1 it left about
# 450 cells over the SRAMs, their halos and the channel middles
set placement_density   0.70
set placement_overflow  0.05
set register_padding    2
set placement_seed      1
set utilization_max     0.85
set port_buffer         sg13g2_buf_2

# SRAM clocks run this much ahead of the registers. Routed layouts measured
# up to 0.3 ns more than the target, which went from the SRAM input paths,
# so the target is 0.3 ns. Global and detailed placement already time the
# SRAM clock pins with it, so it is set among their settings and a change
# reruns them.
set sram_clock_advance  0.3

# Local tie cells, and the planned reset tree from the leaves up
# A tie net of up to eight pins within a half-perimeter of 60 um routed in
# up to 110 um, so the groups are kept within 50 um.
set tie_fanout_max      8
set tie_span_max        50.0
set reset_leaf_fanout   8
set reset_leaf_span_max 150.0
set reset_branch_fanout 4
set reset_tree_buffers  {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set reset_root_buffer   sg13g2_buf_16
set reset_scan_buffer   sg13g2_buf_2
set reset_spaced_level  2
set reset_repeater      sg13g2_buf_8
set reset_repeater_gap  400.0

# Unit gates of the RTL, on the root of the clock tree. The tree stage
# moves them to their registers, so the scan enable tree leaves them out.
set unit_gate_patterns {
    *unit_gate.gate_cell
    *step_gate.gate_cell
    *ring.head_gate.gate_cell
    *ring.ring_?_gate.gate_cell
}

# Planned scan enable tree
set scan_leaf_fanout    8
set scan_leaf_span_max  100.0
set scan_branch_fanout  8
set scan_tree_buffers   {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set scan_root_buffer    sg13g2_buf_16

# Global-route capacity kept back, read by placement and routing alike
set layer_adjustment {
    Metal2 0.20
    Metal3 0.20
    Metal4 0.05
    Metal5 0.10
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set clock_fanout_max    8
set clock_buffer_space  800
set hold_margin         0.1

# SRAM clock tap
set sram_clock_buffer   sg13g2_buf_8
set sram_buffer_delay   0.25

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
set route_iterations    300
set route_setup_margin  0.05

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# The adjustments leave the global router fewer tracks than the die has.
# The last few hundred tracks over them lie at the corners of the channel
# mouths, every edge with free tracks, and such a route was detailed with
# no violation, so detailed routing starts below this overflow.
set overflow_allowed    300

set antenna_cell        sg13g2_antennanp
set antenna_margin      10
set fill_cells          {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set extraction_rules    $platform_dir/rcx_patterns.rules

# Sign-off reads the slow corner with the rules' capacitance 12% higher and
# the fast corner with it 12% lower
set extraction_capacitance_scale {slow 1.12 fast 0.88}

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
set eco_rounds          2
set eco_setup_margin    0.10
set eco_repair_allowance 0.20
set eco_slew_upsize     0.40
set eco_hold_margin     0.02
set eco_load_margin     10
set skew_buffer         sg13g2_buf_2
set skew_room           0.25
set skew_passes         2
set skew_buffer_reach   150.0
set clock_leaf_wire_max 400.0
set clock_leaf_buffer   sg13g2_buf_8
set clock_leaf_group    150.0

# SRAM pins whose gate area the kit's abstract gives on Metal3 alone, though
# the pins lie on Metal2: the router's antenna check counts no Metal2 on
# them, so each gets a diode beside it
set antenna_diode_pins  {A_ADDR[2] A_ADDR[3]}
