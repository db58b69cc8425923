# ============================================================================
# image.tcl  Layout and congestion pictures from a DEF
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

set stem $::env(IMAGE_STEM)
set block [ord::get_db_block]
set die_width [[$block getDieArea] dx]
# Pixels across the die; the README's picture is drawn 760 wide
set image_width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1600}]
set resolution [expr {double($die_width) / [$block getDbUnitsPerMicron] / $image_width}]

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# Display options go with each picture, as the session has no window
set layout_options [list \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    -display_option {{Layers/TopMetal1} false} \
    -display_option {{Layers/TopVia1} false}]
save_image -resolution $resolution {*}$layout_options $stem.png

# ----------------------------------------------------------------------------
# Wire demand
# ----------------------------------------------------------------------------
save_image -resolution $resolution {*}$layout_options \
    -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} ${stem}_demand.png
