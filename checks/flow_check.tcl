# ============================================================================
# flow_check.tcl  Routed layout against constraints, grid, route and slack
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl

set report_dir $::env(CHECK_REPORTS)
set failures 0

# ----------------------------------------------------------------------------
# Open items
# ----------------------------------------------------------------------------
# A row of the pending list excuses the item whose key it matches, either
# sign-off's own (d2d:slack:setup/func/slow_1p08V_125C) or a key of the
# flow's without a colon (route_drc, flow_slack_hold).
set pending {}
if {[file exists $::env(PENDING)]} {
    set file [open $::env(PENDING)]
    foreach line [split [read $file] \n] {
        if {[regexp {^(\S+)\s} $line -> key]} {
            lappend pending $key
        }
    }
    close $file
}

proc listed {keys} {
    foreach key $keys {
        foreach row $::pending {
            if {[string match $row $key]} {
                return $row
            }
        }
    }
    return ""
}

proc result {ok item detail {keys {}}} {
    set state [expr {$ok ? "pass" : "FAIL"}]
    if {!$ok} {
        set row [listed $keys]
        if {$row ne ""} {
            set state open
            set detail "$detail (pending: $row)"
        } else {
            incr ::failures
        }
    }
    puts [format "%-5s %-24s %s" $state $item $detail]
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
define_corners {*}[dict keys $corner_libs]
dict for {corner libs} $corner_libs {
    foreach lib $libs {
        read_liberty -corner $corner $lib
    }
}
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Each corner's parasitics are those of the ECO's last extraction
foreach corner [dict keys $corner_libs] {
    set spef $::env(CHECK_SPEF)_$corner.spef
    if {![file exists $spef]} {
        puts "FAIL parasitics: no file $spef"
        exit 1
    }
    read_spef -corner $corner $spef
}

# The constraints are read as sign-off reads them, in the functional mode,
# behind the built tree and after the parasitics, from which they pick the
# port delays' reference register
set SIGNOFF_MODE func
set ::clock_tree_built 1
with_output_to_variable sdc_messages {read_sdc $::env(SDC_FILE)}
source $wire_rc_script

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set unmatched [regexp -all -line {not found} $sdc_messages]
set sdc_errors [regexp -all -line {ERROR} $sdc_messages]
result [expr {$unmatched == 0 && $sdc_errors == 0}] constraints \
    "$unmatched names in the constraints match nothing, $sdc_errors errors" {flow_constraints}

# The scan inputs of the chain heads are left out: the functional mode
# cuts scan_in on purpose, and sign-off times it in the shift mode.
set chain_heads {}
foreach bterm [$block getBTerms] {
    if {![string match {scan_in*} [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential]} {
                lappend chain_heads [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
}
with_output_to_variable setup_messages {check_setup -verbose -unconstrained_endpoints}
set unconstrained {}
foreach line [split $setup_messages \n] {
    if {[regexp {^\s+(\S+)$} $line -> pin] && [string map {\\ {}} $pin] ni $chain_heads} {
        lappend unconstrained $pin
    }
}
result [expr {[llength $unconstrained] == 0}] "constrained endpoints" \
    "[llength $unconstrained] unconstrained endpoints besides [llength $chain_heads] chain heads [lrange $unconstrained 0 2]" \
    {flow_unconstrained}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set die [$block getDieArea]
set grid [expr {round(0.005 * $dbu)}]
set macro_faults {}
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend macro_faults "$name not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
            || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend macro_faults "$name outside the die"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend macro_faults "$name off the manufacturing grid"
    }
    foreach other $boxes {
        lassign $other other_name x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            lappend macro_faults "$name overlaps $other_name"
        }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
result [expr {[llength $macro_faults] == 0}] macros \
    "[llength $boxes] macros, [llength $macro_faults] faults [lrange $macro_faults 0 2]" {flow_macros}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set loose_supplies {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend loose_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
result [expr {[llength $loose_supplies] == 0}] supplies \
    "[llength $loose_supplies] supply pins off their net [lrange $loose_supplies 0 2]" {flow_supply}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set terminals [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$terminals < 2} continue
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
result [expr {[llength $unrouted] == 0}] "routed nets" \
    "[llength $unrouted] nets with pins and no wire [lrange $unrouted 0 2]" {flow_unrouted}

set violations 0
set drc_report $::env(CHECK_DRC)
if {[file exists $drc_report]} {
    set file [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
}
result [expr {$violations == 0}] "router rules" \
    "$violations violations in [file tail $drc_report]" {d2d:routing:* route_drc}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C}
foreach {kind delay corner} {setup max slow hold min fast} {
    set slack [worst_slack -$delay -corner $corner]
    set key "d2d:slack:$kind/func/[dict get $corner_names $corner]"
    # No timed path at all reads as a huge slack
    result [expr {$slack >= 0.0 && $slack < 1e6}] "$kind slack" \
        [format "%.3f ns at the %s corner" $slack $corner] [list $key flow_slack_$kind]
}

# ----------------------------------------------------------------------------
puts [expr {$failures ? "flow check: $failures failed" : "flow check: all passed"}]
exit [expr {$failures ? 1 : 0}]
