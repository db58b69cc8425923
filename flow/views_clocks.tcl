# ============================================================================
# views_clocks.tcl  Clock and reset arrivals of the layout at one corner
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl

set top      $::env(DESIGN_TOP)
set view_dir $::env(VIEW_DIR)
set corner   $::env(VIEW_CORNER)
set_thread_count $::env(FLOW_THREADS)

set sram_corner [dict get {
    slow_1p08V_125C  slow_1p08V_125C
    typ_1p20V_25C    typ_1p20V_25C
    fast_1p32V_m40C  fast_1p32V_m55C
} $corner]

read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
read_liberty $sram_lib_dir/${sram_master}_$sram_corner.lib

read_db $::env(VIEW_DB)
read_spef $view_dir/${top}_$corner.spef

# The functional mode as sign-off reads it, driving cells included
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(VIEW_SDC)
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# The latency of a clock pin is taken midway between its early and late
# arrival, as sign-off takes it.
proc clock_latency {pin} {
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

# Latest arrival of a rise or fall at a data pin
proc data_arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    set latest ""
    foreach {-> early late} [regexp -all -inline {\(clk \^\) [rf] ([-0-9.]+):([-0-9.]+)} $text] {
        if {$latest eq "" || $late > $latest} {
            set latest $late
        }
    }
    return $latest
}

proc clock_pin_of {pin} {
    set cell [get_cells -of_objects $pin]
    return [get_pins -of_objects $cell -filter "direction == input && is_clock"]
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
set sram_pins [get_pins */A_CLK]

# Registers as sign-off counts them, without the SRAMs and clock gates
set registers [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in [list $sram_master $clock_gate_master]} continue
    dict set registers [get_full_name $pin] $pin
}

# Port registers: the capture registers of the timed input paths and the
# launch registers of the timed output paths
set inputs  [get_ports {test_* ref_* defect_ready}]
set outputs [get_ports {defect_data[*] defect_valid}]
set ends [concat \
    [lmap path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1] { get_property $path_end endpoint }] \
    [lmap path_end [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1000] { get_property $path_end startpoint }]]

set port_registers [dict create]
foreach pin $ends {
    foreach clock_pin [clock_pin_of $pin] {
        set name [get_full_name $clock_pin]
        if {[dict exists $registers $name]} {
            dict set port_registers $name $clock_pin
        }
    }
}
set other_registers [dict values [dict remove $registers {*}[dict keys $port_registers]]]

# ----------------------------------------------------------------------------
# Clock figures
# ----------------------------------------------------------------------------
set figures [open $view_dir/clocks_$corner.txt w]
puts $figures [format "%-18s %-16s %6s %8s %8s %8s %8s  %s" \
    corner group pins min_ns mean_ns max_ns skew_ns "earliest / latest pin"]

proc group_figures {label pins} {
    global figures corner
    set latencies {}
    foreach pin $pins {
        set latency [clock_latency $pin]
        if {$latency eq ""} {
            error "views_clocks: no clock arrival at [get_full_name $pin]"
        }
        lappend latencies [list $latency [get_full_name $pin]]
    }
    set latencies [lsort -real -index 0 $latencies]
    set values [lmap entry $latencies { lindex $entry 0 }]
    set low  [lindex $latencies 0]
    set high [lindex $latencies end]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $figures [format "%-18s %-16s %6d %8.3f %8.3f %8.3f %8.3f  %s / %s" \
        $corner $label [llength $values] [lindex $low 0] $mean [lindex $high 0] \
        [expr {[lindex $high 0] - [lindex $low 0]}] [lindex $low 1] [lindex $high 1]]
    return $latencies
}

set sram_latencies  [group_figures sram_clock $sram_pins]
set port_latencies  [group_figures port_registers [dict values $port_registers]]
set other_latencies [group_figures other_registers $other_registers]
set all_latencies [group_figures all_registers [dict values $registers]]

# The registers that capture the SRAM read data sit at the SRAM pins
set capture {}
set remaining {}
foreach pin $other_registers {
    if {[string match {*_ram.read_data\[*} [get_full_name $pin]]} {
        lappend capture $pin
    } else {
        lappend remaining $pin
    }
}
group_figures read_capture $capture
group_figures other_no_capture $remaining

# Registers whose clock the ECO stage delays through its own buffers
set delayed {}
set undelayed {}
dict for {name pin} $registers {
    if {[string match skew_clock_* [get_full_name [get_nets -of_objects $pin]]]} {
        lappend delayed $pin
    } else {
        lappend undelayed $pin
    }
}
if {[llength $delayed]} {
    group_figures eco_delayed $delayed
}
group_figures not_delayed $undelayed

# Latest and earliest registers, which set the skew
set extremes [open $view_dir/clocks_${corner}_extremes.txt w]
foreach entry [concat [lrange $all_latencies 0 19] [lrange $all_latencies end-39 end]] {
    puts $extremes [format "%8.3f  %s" {*}$entry]
}
close $extremes

# ----------------------------------------------------------------------------
# Reset figures
# ----------------------------------------------------------------------------
# The synchronized reset leaves the second stage, and rst_n reaches its
# loads from the pin. Arrivals count from the clock edge at the clk pin.
# The second stage also starts a scan chain, so only the reset pins of its
# loads are counted.
proc reset_figures {label from pattern} {
    global figures corner
    set latest ""
    set count 0
    foreach pin [get_fanout -from $from -endpoints_only -flat] {
        if {[get_property $pin is_port] || ![string match $pattern [get_full_name $pin]]} continue
        set arrival [data_arrival $pin]
        if {$arrival eq ""} continue
        incr count
        if {$latest eq "" || $arrival > [lindex $latest 0]} {
            set latest [list $arrival [get_full_name $pin]]
        }
    }
    if {$count == 0} {
        error "views_clocks: no timed load of $label"
    }
    puts $figures [format "%-18s %-16s %6d %8s %8s %8.3f %8s  %s" \
        $corner $label $count - - [lindex $latest 0] - [lindex $latest 1]]
}

set second_stage [get_cells u_reset_sync.second_stage*]
group_figures reset_sync_clock [get_pins -of_objects $second_stage -filter "direction == input && is_clock"]
reset_figures reset_synced [get_pins -of_objects $second_stage -filter "direction == output"] */RESET_B
reset_figures reset_pin [get_ports rst_n] *
close $figures

puts [read [open $view_dir/clocks_$corner.txt]]
