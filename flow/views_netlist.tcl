# ============================================================================
# views_netlist.tcl  Netlist of a layout database
# ============================================================================

read_db $::env(VIEW_DB)
write_verilog $::env(VIEW_NETLIST)
