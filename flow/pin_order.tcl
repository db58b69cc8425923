# ============================================================================
# pin_order.tcl  Pin order of the south and west edges
# ============================================================================

# Lane map by default: lane 0 at the west end, each lane's test bits then
# its reference bits, the markers next, the defect interface at the east end.
proc default_south_order {} {
    set order {}
    for {set lane 0} {$lane < 4} {incr lane} {
        foreach stream {test ref} {
            for {set bit 0} {$bit < 12} {incr bit} {
                lappend order "${stream}_data\[[expr {12 * $lane + $bit}]\]"
            }
        }
    }
    foreach stream {test ref} {
        foreach marker {valid line_start swath_start swath_end} {
            lappend order ${stream}_$marker
        }
        if {$stream eq "test"} {
            lappend order test_config
        }
    }
    lappend order defect_ready defect_valid
    for {set bit 0} {$bit < 64} {incr bit} {
        lappend order "defect_data\[$bit\]"
    }
    return $order
}

# Expands "name[a:b]" from a to b; other names pass as they are
proc expand_range {token} {
    if {![regexp {^(\w+)\[(\d+):(\d+)\]$} $token -> name first last]} {
        return [list $token]
    }
    set step [expr {$last >= $first ? 1 : -1}]
    set bits {}
    for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# The lane map table of the interface document, read row by row: the first
# port name of a row, with its bits in ascending order when the row gives a
# range such as "0-11". Grid, simple and list tables are read.
proc document_south_order {document} {
    if {![file exists $document]} {
        return {}
    }
    set file [open $document]
    set lines [split [read $file] \n]
    close $file

    set order {}
    set inside 0
    set borders 0
    set previous ""
    foreach line $lines {
        if {[regexp {^([=\-~^"'`#*+])\1{3,}\s*$} $line] && [regexp {^\s*[A-Za-z0-9]} $previous]} {
            set inside [regexp -nocase {lane map} $previous]
            set borders 0
        }
        set previous $line
        if {!$inside} continue
        if {[regexp {^=+( +=+)+\s*$} $line]} {
            incr borders
            continue
        }
        set grid_row   [regexp {^\s*\|} $line]
        set list_row   [regexp {^\s*(\* )?- } $line]
        set simple_row [expr {$borders % 3 == 2 && [string trim $line] ne ""}]
        if {!$grid_row && !$list_row && !$simple_row} continue

        if {![regexp -indices {(?:test|ref|defect)_\w+(?:\[\d+(?::\d+)?\])?} $line span]} continue
        set name [string range $line {*}$span]
        set rest [string range $line [expr {[lindex $span 1] + 1}] end]
        if {[string match {*\[*} $name]} {
            lappend order {*}[expand_range $name]
        } elseif {[regexp {(\d+)\s*[-:]\s*(\d+)} $rest -> first last]} {
            lappend order {*}[expand_range "$name\[$first:$last\]"]
        } else {
            lappend order $name
        }
    }
    return $order
}

proc south_pin_order {document} {
    set order [document_south_order $document]
    if {![llength $order]} {
        puts "pin order: no lane map in $document, using the default order"
        return [default_south_order]
    }
    set expected [lsort [default_south_order]]
    if {[lsort $order] ne $expected} {
        error "pin order: the lane map in $document does not list each pixel, marker and defect port bit once"
    }
    return $order
}

# North to south, as the interface document gives it
proc west_pin_order {} {
    set order {clk rst_n scan_mode scan_en}
    for {set bit 0} {$bit < 16} {incr bit} {
        lappend order "scan_in\[$bit\]"
    }
    for {set bit 0} {$bit < 16} {incr bit} {
        lappend order "scan_out\[$bit\]"
    }
    return $order
}
