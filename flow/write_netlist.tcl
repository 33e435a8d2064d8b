# ============================================================================
# write_netlist.tcl
# Verilog netlist of a saved database
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(NETLIST_LEFS) {
  read_lef $lef
}
read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)
