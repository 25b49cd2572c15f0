# ============================================================================
# write_netlist.tcl : Verilog netlist of one database
# ============================================================================

read_db $::env(DATABASE)
write_verilog $::env(NETLIST)
