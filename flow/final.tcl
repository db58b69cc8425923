# ============================================================================
# final.tcl  Final database and DEF of the routed macro
# ============================================================================

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common.tcl

# Every supply pin, fill cells too, on its net
global_connect

write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def
