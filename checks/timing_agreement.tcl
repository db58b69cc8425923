# ============================================================================
# timing_agreement.tcl  Flow slack against sign-off slack, worst endpoints
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl

set endpoint_count 20
set tolerance      0.030

set signoff_corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C}

define_corners {*}[dict keys $corner_libs]
dict for {corner libs} $corner_libs {
    foreach lib $libs {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(CHECK_DB)
foreach corner [dict keys $corner_libs] {
    set spef $::env(CHECK_SPEF)_$corner.spef
    if {![file exists $spef]} {
        puts "FAIL timing-agreement: no file $spef"
        exit 1
    }
    read_spef -corner $corner $spef
}

# The parasitics go in first, as sign-off reads them, because the
# constraints pick the port delays' reference register from the clock
# arrivals as they are read
set ::clock_tree_built 1
set SIGNOFF_MODE func
read_sdc $::env(SDC_FILE)

# Worst endpoints of one side in a sign-off timing table
proc signoff_endpoints {file side} {
    if {![file exists $file]} {
        puts "FAIL timing-agreement: no sign-off table $file"
        exit 1
    }
    set channel [open $file]
    set worst [dict create]
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne $side} continue
        set slack [lindex $fields 4]
        set endpoint [lindex $fields 5]
        if {![string is double -strict $slack] || $endpoint eq ""} {
            puts "FAIL timing-agreement: unread line in $file: $line"
            exit 1
        }
        if {![dict exists $worst $endpoint] || $slack < [dict get $worst $endpoint]} {
            dict set worst $endpoint $slack
        }
    }
    close $channel
    set rows {}
    dict for {endpoint slack} $worst {
        lappend rows [list $endpoint $slack]
    }
    lrange [lsort -real -index 1 $rows] 0 [expr {$::endpoint_count - 1}]
}

proc flow_slack {endpoint side corner} {
    set objects [get_pins -quiet $endpoint]
    if {[llength $objects] == 0} {
        set objects [get_ports -quiet $endpoint]
    }
    if {[llength $objects] == 0} {
        return ""
    }
    set paths [find_timing_paths -path_delay $side -corner $corner -to $objects -group_path_count 1]
    if {[llength $paths] == 0} {
        return ""
    }
    get_property [lindex $paths 0] slack
}

set failures 0
set largest 0.0
puts [format "%-6s %-5s %-64s %9s %9s %9s" check corner endpoint sign-off flow difference]
foreach {check side corner} {setup max slow hold min fast} {
    set table [file join $::env(SIGNOFF_TIMING) [dict get $signoff_corner_names $corner] sta.tsv]
    foreach row [signoff_endpoints $table $side] {
        lassign $row endpoint signoff
        set flow [flow_slack $endpoint $side $corner]
        if {$flow eq ""} {
            puts [format "%-6s %-5s %-64s %9.3f %9s" $check $corner $endpoint $signoff "untimed"]
            incr failures
            continue
        }
        set difference [expr {$flow - $signoff}]
        set largest [expr {max($largest, abs($difference))}]
        if {abs($difference) > $tolerance} {
            incr failures
        }
        puts [format "%-6s %-5s %-64s %9.3f %9.3f %+9.3f" $check $corner $endpoint $signoff $flow $difference]
    }
}
if {$failures} {
    puts [format "FAIL timing-agreement: %d of %d endpoints differ by more than %.3f ns (largest %.3f ns)" \
        $failures [expr {2 * $endpoint_count}] $tolerance $largest]
    exit 1
}
puts [format "PASS timing-agreement: %d endpoints within %.3f ns of sign-off (largest %.3f ns)" \
    [expr {2 * $endpoint_count}] $tolerance $largest]
