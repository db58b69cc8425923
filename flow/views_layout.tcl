# ============================================================================
# views_layout.tcl  Abstract and parasitics of the final layout
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl

set top       $::env(DESIGN_TOP)
set view_dir  $::env(VIEW_DIR)
set_thread_count $::env(FLOW_THREADS)

read_db $::env(VIEW_DB)

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# Every layer in use, TopMetal1 included, is blocked over the whole die,
# because the chip crosses the macro on TopMetal2 only. The supply pins are
# the TopMetal1 straps, which the chip joins from TopMetal2.
write_abstract_lef -bloat_occupied_layers $view_dir/$top.lef

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The rules give nominal RC. Sign-off takes the slow corner at 1.12 times and
# the fast corner at 0.88 times the nominal capacitance, so each corner's
# file is the nominal one with its capacitance unit scaled.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

set nominal $view_dir/$top.nominal.spef
write_spef $nominal

set capacitance_scale {
    slow_1p08V_125C  1.12
    typ_1p20V_25C    1
    fast_1p32V_m40C  0.88
}

dict for {corner scale} $capacitance_scale {
    set input  [open $nominal r]
    set output [open $view_dir/${top}_$corner.spef w]
    set found 0
    while {[gets $input line] >= 0} {
        if {[regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
            puts $output "*C_UNIT $scale PF"
            set found 1
            break
        }
        if {[string match {\*D_NET*} $line]} {
            break
        }
        puts $output $line
    }
    if {!$found} {
        error "views_layout: no *C_UNIT 1 PF line ahead of the nets in $nominal"
    }
    fcopy $input $output
    close $input
    close $output
    puts "views_layout: ${top}_$corner.spef with capacitance at $scale of nominal"
}

file delete $nominal
