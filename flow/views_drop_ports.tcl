# ============================================================================
# views_drop_ports.tcl  Netlist copy with output ports made internal
# ============================================================================

lassign $argv netlist copy top
set ports [lrange $argv 3 end]

set input  [open $netlist r]
set output [open $copy w]

# Module header, gathered up to its semicolon and written anew
set header ""
set header_done 0
set declared {}

while {[gets $input line] >= 0} {
    if {!$header_done} {
        if {$header eq "" && ![regexp "^\\s*module\\s+\\\\?$top\\M" $line]} {
            puts $output $line
            continue
        }
        append header $line "\n"
        if {[string first ";" $line] < 0} continue
        set open  [string first "(" $header]
        set close [string last ")" $header]
        set head  [string range $header 0 [expr {$open - 1}]]
        set names [string range $header [expr {$open + 1}] [expr {$close - 1}]]
        set kept {}
        foreach name [split $names ,] {
            set name [string trim $name]
            if {$name ni $ports} {
                lappend kept $name
            }
        }
        puts $output "${head}([join $kept ",\n    "]);"
        set header_done 1
        continue
    }

    # A removed output becomes a wire of the same width, so the cells that
    # drive it stay connected.
    if {[regexp {^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)(\S+)\s*;\s*$} $line -> indent range name]} {
        if {$name in $ports} {
            puts $output "${indent}wire${range}${name};"
            lappend declared $name
            continue
        }
    }
    puts $output $line
}

close $input
close $output

# Every named port must have been found, or the copy would still carry it
foreach port $ports {
    if {$port ni $declared} {
        file delete $copy
        puts stderr "views_drop_ports: output $port not found in $netlist"
        exit 1
    }
}
puts "views_drop_ports: [llength $declared] outputs made internal in $copy"
