# ============================================================================
# handoff_netlist.tcl
# Netlists of the final layout, logic alone and with supplies
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(HANDOFF_LEF_FILES) {
  read_lef $lef
}
read_db $::env(HANDOFF_DB)
if {[info exists ::env(HANDOFF_BUMPS)]} {
  source flow/handoff_supply_pins.tcl
}
set block [ord::get_db_block]
set name  $::env(DESIGN_NAME)
set out   $::env(HANDOFF_DIR)

# Fill, taps and decaps have no signal pin
set physical {}
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $counts [$master getName]]} {
    set signals 0
    foreach pin [$master getMTerms] {
      incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
  dict incr counts [$master getName]
}
set logic 0
dict for {master count} $counts {
  if {$master ni $physical} {
    incr logic $count
  }
}

write_verilog -remove_cells $physical $out/$name.v
write_verilog -include_pwr_gnd $out/${name}_pg.v

set figures [open $out/readback/netlist_figures.txt w]
puts $figures "instances [llength [$block getInsts]]"
puts $figures "logic_instances $logic"
puts $figures "ports [llength [lmap bterm [$block getBTerms] { if {[$bterm getSigType] in {POWER GROUND}} continue; set bterm }]]"
puts $figures "supply_ports [lsort [lmap bterm [$block getBTerms] { if {[$bterm getSigType] ni {POWER GROUND}} continue; $bterm getName }]]"
puts $figures "physical_masters [lsort $physical]"
close $figures
