# ============================================================================
# top_clamp_check.tcl
# Clamp nets of the switched tiles left whole
# ============================================================================

# Every read output of a tile on VDD_SW still drives one clamp alone, over a
# net under dont_touch, and each clamp stands where the floorplan put it.
# Returns the number of clamp nets.
proc check_clamp_nets {} {
  set block [ord::get_db_block]
  set count 0
  foreach tile [$block getInsts] {
    if {[[$tile getMaster] getName] ne $::env(TILE_MASTER)} continue
    if {[[[$tile findITerm VDD] getNet] getName] ne "VDD_SW"} continue
    foreach iterm [$tile getITerms] {
      if {[$iterm getIoType] ne "OUTPUT" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
      set loads [lmap load [$net getITerms] { if {$load eq $iterm} continue; set load }]
      if {![$net isDoNotTouch]} {
        error "[$net getName] from [$tile getName] lost its dont_touch"
      }
      if {[llength $loads] != 1 || [llength [$net getBTerms]]
          || [[[[lindex $loads 0] getInst] getMaster] getName] ne $::env(CLAMP_CELL)} {
        error "[$net getName] from [$tile getName] reaches more than its clamp"
      }
      if {[[[lindex $loads 0] getInst] getPlacementStatus] ne "FIRM"} {
        error "clamp [[[lindex $loads 0] getInst] getName] was moved"
      }
      incr count
    }
  }
  return $count
}
