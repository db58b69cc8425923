# ============================================================================
# common.tcl  Session set-up shared by the layout stages
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl

set stage        $::env(FLOW_STAGE)
set report_dir   $::env(FLOW_REPORTS)
set_thread_count $::env(FLOW_THREADS)

# ----------------------------------------------------------------------------
# Libraries and design
# ----------------------------------------------------------------------------
define_corners {*}[dict keys $corner_libs]
dict for {corner libs} $corner_libs {
    foreach lib $libs {
        read_liberty -corner $corner $lib
    }
}

if {[info exists ::env(INPUT_DB)]} {
    read_db $::env(INPUT_DB)
} else {
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_verilog $::env(SYNTH_NETLIST)
    link_design $::env(DESIGN_TOP)
}

read_sdc $::env(SDC_FILE)
source $wire_rc_script
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

# Registers keep free sites beside them through placement and the clock
# tree, so that the ECO's clock buffers, which stand at their registers,
# are legalized close by. The ECO's own sessions drop the padding.
if {$stage ni {eco final}} {
    set_placement_padding -masters [dict values $scan_cell_map] -right $register_padding
}

# Settings of the router's own, for the session and for this stage
foreach hook [list $::env(TOOL_HOOKS)/session.tcl $::env(TOOL_HOOKS)/$stage.tcl] {
    if {[file exists $hook]} {
        source $hook
    }
}

# ----------------------------------------------------------------------------
# Figures of a stage
# ----------------------------------------------------------------------------
proc microns {value} {
    expr {double($value) / $::dbu}
}

proc cell_area_um2 {} {
    set area 0.0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} continue
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}

proc macro_area_um2 {} {
    set area 0.0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}

# Timing, area and cell count of the stage, one "name value" pair a line
proc write_figures {{extra {}}} {
    set core [$::block getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set cells [expr {[cell_area_um2]}]
    set macros [macro_area_um2]
    set figures [dict create \
        stage            $::stage \
        instances        [llength [$::block getInsts]] \
        cell_area_um2    [format %.0f $cells] \
        core_area_um2    [format %.0f $core_area] \
        utilization_pct  [format %.1f [expr {100.0 * ($cells + $macros) / $core_area}]] \
        setup_wns_ns     [format %.3f [worst_slack -max -corner slow]] \
        setup_tns_ns     [format %.2f [total_negative_slack -max -corner slow]] \
        hold_wns_ns      [format %.3f [worst_slack -min -corner fast]] \
        hold_tns_ns      [format %.2f [total_negative_slack -min -corner fast]]]
    set figures [dict merge $figures $extra]
    set file [open $::report_dir/$::stage.figures w]
    dict for {name value} $figures {
        puts $file [format "%-18s %s" $name $value]
    }
    close $file
    puts "figures: $figures"
}

# Before the tree is built, the SRAM clock pins are timed with the advance
# that the tree will give them, so that repairs leave their read paths be.
proc plan_sram_clock {} {
    set_clock_latency [expr {-$::sram_clock_advance}] [get_pins */A_CLK]
}

# Via resistances of the technology LEF, which the wire estimates replace
proc lef_cut_resistances {} {
    set file [open $::tech_lef]
    set resistances [dict create]
    set layer ""
    set cut 0
    foreach line [split [read $file] \n] {
        set line [regsub {#.*} $line {}]
        if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
            set layer ""
        } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT} $line]} {
            set cut 1
        } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            dict set resistances $layer $ohms
        }
    }
    close $file
    return $resistances
}

# Parasitics of the routed wires, extracted as sign-off extracts them: vias
# at the technology's resistance, and the capacitance of the rules scaled
# for each corner. The typical file is the rules' own.
proc read_extraction {} {
    dict for {layer ohms} [lef_cut_resistances] {
        [$::tech findLayer $layer] setResistance $ohms
    }
    set spef $::report_dir/$::stage.spef
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $spef
    dict for {corner scale} $::extraction_capacitance_scale {
        set corner_spef [file rootname $spef]_$corner.spef
        set source [open $spef]
        set target [open $corner_spef w]
        while {[gets $source line] >= 0} {
            if {[regexp {^\*C_UNIT\s+([0-9.]+)\s+(\S+)} $line -> value unit]} {
                puts $target "*C_UNIT [expr {$value * $scale}] $unit"
                break
            }
            puts $target $line
        }
        fcopy $source $target
        close $source
        close $target
        read_spef -corner $corner $corner_spef
    }

    # The port delays count from the register nearest the mean clock
    # arrival, which the constraints pick as they are read. Read before any
    # wire, they picked one whose clock came 37 ps ahead of the mean at the
    # fast corner of the closing layout, so they are read again here.
    read_sdc $::env(SDC_FILE)
}

# Tracks of overflow in a congestion report; the router writes none when
# the route fits
proc route_overflow {report} {
    if {![file exists $report]} {
        return 0
    }
    set file [open $report]
    set total 0
    foreach line [split [read $file] \n] {
        if {[regexp {congestion:(\d+)} $line -> tracks]} {
            incr total $tracks
        }
    }
    close $file
    return $total
}

# Markers in the detailed router's violation report
proc route_violations {report} {
    if {![file exists $report]} {
        return 0
    }
    set file [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    return $count
}

proc write_timing_reports {} {
    report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew capacitance fanout} \
        > $::report_dir/$::stage.setup.rpt
    report_checks -path_delay min -corner fast -group_path_count 20 -fields {slew capacitance fanout} \
        > $::report_dir/$::stage.hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
        > $::report_dir/$::stage.drv.rpt
}

# ----------------------------------------------------------------------------
# Wire estimates
# ----------------------------------------------------------------------------
# The platform's script gives the vias a tenth of the technology's
# resistance, so the estimates take the technology's values, as sign-off's
# extraction does.
dict for {layer ohms} [lef_cut_resistances] {
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
}
