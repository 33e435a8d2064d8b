# ============================================================================
# write_layout_netlist.tcl
# Verilog netlist of a placed or routed DEF
# ============================================================================

foreach lef $::env(NETLIST_LEFS) {
  read_lef $lef
}
read_def $::env(NETLIST_DEF)

# Taps, fillers and other cells without signal pins are left out, as in
# the netlist that sign-off writes.
set block [ord::get_db_block]
set used {}
foreach inst [$block getInsts] {
  dict incr used [$inst getMaster]
}
set physical {}
dict for {master count} $used {
  set signals 0
  foreach pin [$master getMTerms] {
    incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
  }
  if {!$signals} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUTPUT)
