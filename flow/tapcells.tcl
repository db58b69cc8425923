# ============================================================================
# tapcells.tcl  Row cuts around the SRAMs
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

# The kit's cells carry their own well ties, so no tap cells are placed.
# The rows are cut around the SRAMs with their halos before the grid is
# built, because the rails follow the rows.
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

write_db $::env(OUTPUT_DB)
