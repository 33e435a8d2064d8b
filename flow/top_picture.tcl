# ============================================================================
# top_picture.tcl
# Picture of the placed or the routed top
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(LAYOUT_LEF_FILES) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/$::env(PICTURE).def

# ============================================================================
# Layers
# ============================================================================

# The grid on M8 and M9 spans the whole die and hides everything under it, so
# the supply nets are hidden and the signal wires are drawn in grey.
foreach control {Nets/Power Nets/Ground Layers/M8 Layers/M9 Layers/V7 Layers/V8 "Instances/Physical/Fill cell"} {
  gui::set_display_controls $control visible false
}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    gui::set_display_controls Layers/[$layer getName] color #404040
  }
}

# ============================================================================
# Groups
# ============================================================================

# Each group is found by its master or by the instance names of the RTL. The
# numbers are the GUI's highlight groups, whose colours the legend repeats.
proc highlight {label color group queries} {
  set count 0
  foreach query $queries {
    incr count [select -type Inst {*}$query -highlight $group]
  }
  if {$count == 0} {
    error "no instance for $label"
  }
  lappend ::legend [list $label $color]
  puts [format "%-16s %5d instances" $label $count]
}

set switched {}
foreach index $::env(SWITCHED_TILES) {
  lappend switched [list -name u_tile$index]
}
set always_on {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TILE_MASTER) && [list -name [$inst getName]] ni $switched} {
    lappend always_on [list -name [$inst getName]]
  }
}

set legend {}
highlight SRAMs             red     4 [list [list -filter Master=$::env(SRAM_MASTER)]]
highlight tiles             #7070ff 7 $always_on
highlight "tiles on VDD_SW" #d060d0 6 $switched
highlight clamps            green   0 {{-name *.u_clamp.g_bit*.u_and}}
highlight P1                yellow  1 {{-name u_ingress.*}}
highlight P2                cyan    2 {{-name u_egress.smp_*}}
gui::clear_selections

# ============================================================================
# Legend and image
# ============================================================================

# The legend stands in a strip below the die, one label per group
set die  [[ord::get_db_block] getDieArea]
set unit [[ord::get_db_block] getDbUnitsPerMicron]
set left   [expr {[$die xMin] / double($unit)}]
set bottom [expr {[$die yMin] / double($unit)}]
set right  [expr {[$die xMax] / double($unit)}]
set top    [expr {[$die yMax] / double($unit)}]
set strip  [expr {32 * $::env(PICTURE_RESOLUTION)}]
set step   [expr {($right - $left) / [llength $legend]}]

set x [expr {$left + $step / 2}]
foreach entry $legend {
  lassign $entry label color
  add_label -position [list $x [expr {$bottom - 0.6 * $strip}]] -anchor center -color $color $label
  set x [expr {$x + $step}]
}

# Offscreen, the GUI's window has no size, so the area is always given
save_image -area [list $left [expr {$bottom - $strip}] $right $top] -resolution $::env(PICTURE_RESOLUTION) \
  $::env(REPORTS_DIR)/$::env(PICTURE).png
