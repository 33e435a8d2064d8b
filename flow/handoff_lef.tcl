# ============================================================================
# handoff_lef.tcl
# Abstract LEF of the final layout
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

# Every layer up to the top one that the level uses, for signals or supply,
# is taken over the whole die. Only the pins stay open.
set die  [$block getDieArea]
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $::env(HANDOFF_TOP_LAYER)] getRoutingLevel]
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level >= 1 && $level <= $top_level} {
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
}
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/$::env(DESIGN_NAME).lef
