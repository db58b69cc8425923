# ============================================================================
# d2d.sdc  Timing constraints for the d2d macro, by mode
# ============================================================================

# Modes: func and shift as sign-off names them. The layout flow runs "flow",
# which is func with scan_en left free, so that shift paths get hold repair
# and scan_en a buffer tree in the same layout.
if {[info exists SIGNOFF_MODE]} {
    set timing_mode $SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set timing_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(TIMING_MODE)]} {
    set timing_mode $::env(TIMING_MODE)
} else {
    set timing_mode flow
}
if {$timing_mode ni {func shift flow synthesis}} {
    error "d2d.sdc: unknown mode $timing_mode"
}

# Synthesis times the flow mode without the reset bound. Its exception would
# cover every enable that the synchronized reset reaches, and synthesis keeps
# such enables as multiplexers instead of clock gates.
set reset_bounded [expr {$timing_mode ne "synthesis"}]
if {$timing_mode eq "synthesis"} {
    set timing_mode flow
}

# Synthesis aims 0.5 ns inside the clock. Its own estimate of the layout
# is met with a few picoseconds to spare otherwise, and placement moves the
# worst paths by 0.3 to 1 ns from one draw to the next.
set synthesis_margin [expr {$reset_bounded ? 0.0 : 0.5}]

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
set clock_period [dict get {func 6.25 flow 6.25 shift 40.0} $timing_mode]

create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup [expr {0.19 + $synthesis_margin}] [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------
if {$timing_mode eq "func"} {
    # Functional operation holds the scan flops on their data inputs
    set_case_analysis 0 [get_ports scan_en]
    # and the reset on its synchronizer
    set_case_analysis 0 [get_ports scan_mode]
} elseif {$timing_mode eq "flow"} {
    # The layout times the functional reset tree; in shift the same tree
    # is fed from rst_n and bounded below
    set_case_analysis 0 [get_ports scan_mode]
} elseif {$timing_mode eq "shift"} {
    # Shift holds the scan flops on their scan inputs
    set_case_analysis 1 [get_ports scan_en]
    # and the reset on the pin, past the synchronizer
    set_case_analysis 1 [get_ports scan_mode]
}

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set stream_inputs  [get_ports {test_* ref_* defect_ready}]
set defect_outputs [get_ports {defect_data[*] defect_valid}]
set scan_inputs    [get_ports {scan_in[*] scan_en scan_mode}]
set scan_outputs   [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Ports without data in a mode
# ----------------------------------------------------------------------------
# The stream and defect ports carry no data while the chains shift, and the
# scan ports none in functional operation, so these ports are cut in that
# mode. Each still gets a delay of zero, so that no port is left without
# one, and the false path keeps that delay from being timed as a budget.
proc cut_ports {inputs outputs} {
    global outside
    set_input_delay  {*}$outside 0.0 $inputs
    set_output_delay {*}$outside 0.0 $outputs
    set_false_path -from $inputs
    set_false_path -to   $outputs
}

# ----------------------------------------------------------------------------
# Pixel streams and defect interface
# ----------------------------------------------------------------------------
if {$timing_mode in {func flow}} {
    set_input_delay  {*}$outside -max 2.8 $stream_inputs
    set_input_delay  {*}$outside -min 0.0 $stream_inputs
    set_output_delay {*}$outside -max 3.1 $defect_outputs
    set_output_delay {*}$outside -min 0.0 $defect_outputs
} else {
    # Shift: the tester drives only the scan ports and reads only scan_out
    cut_ports $stream_inputs $defect_outputs
}

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# The layout times the scan ports at the functional clock, which keeps the
# scan_en tree short enough for shift without a second layout mode. Its
# input budget is smaller than the streams' because scan_en reaches every
# flop, and shift itself allows 30 ns.
if {$timing_mode in {shift flow}} {
    set scan_input_budget  [dict get {flow 1.0 shift 10.0} $timing_mode]
    set scan_output_budget [dict get {flow 3.1 shift 10.0} $timing_mode]
    set_input_delay  {*}$outside -max $scan_input_budget  $scan_inputs
    set_input_delay  {*}$outside -min 0.0                 $scan_inputs
    set_output_delay {*}$outside -max $scan_output_budget $scan_outputs
    set_output_delay {*}$outside -min 0.0                 $scan_outputs
} elseif {$timing_mode eq "func"} {
    # Functional: scan_en and scan_mode are held at 0 above, so scan_in
    # feeds only the unselected scan inputs, and scan_out is held low by
    # its scan-mode gate in the layout and has no path left to cut
    set_input_delay  {*}$outside 0.0 [get_ports {scan_in[*]}]
    set_output_delay {*}$outside 0.0 $scan_outputs
    set_false_path -from [get_ports {scan_in[*]}]
} else {
    # Synthesis: scan_out is tied low in the RTL, and the chains do not
    # exist yet
    cut_ports [get_ports {scan_in[*]}] $scan_outputs
}

# ----------------------------------------------------------------------------
# Asynchronous reset
# ----------------------------------------------------------------------------
set_input_delay {*}$outside 0.0 [get_ports rst_n]

if {$reset_bounded} {
    # rst_n is asynchronous to clk. Its release is retimed by the two-flop
    # reset synchronizer (and passed straight through only in scan mode), so
    # the pin keeps a bound on its wire and buffer delay instead of a cycle.
    # The synchronizer stands in the middle of the reset loads, about 2 mm
    # from the pin, and the bound counts from the mean clock arrival. In
    # shift the pin drives every reset pin through the bypass, and it is
    # held high while the chains shift, so that bound is half the period.
    set reset_bound [dict get {func 6.0 flow 6.0 shift 20.0} $timing_mode]
    set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_n]

    # The assertion edge of rst_n has no hold relation to clk, for the same
    # reason, so its hold and removal checks are cut.
    set_false_path -hold -from [get_ports rst_n]
}
