# ============================================================================
# write_netlist.tcl  Netlist and DEF of a layout database
# ============================================================================

read_db $::env(CHECK_DB)
write_verilog $::env(CHECK_NETLIST)
write_def $::env(CHECK_DEF)
