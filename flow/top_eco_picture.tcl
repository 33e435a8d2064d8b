# ============================================================================
# top_eco_picture.tcl
# Pictures of the ECO's cells in the routed top
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(LAYOUT_LEF_FILES) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/final.def

set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]

# ============================================================================
# Layers
# ============================================================================

# Supply nets, M8, M9 and fill hide the cells, so they are left out, and the
# signal wires are drawn in grey.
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

# The ECO's logic cells are named eco_ and its fill eco_fill_
set eco_cells {}
foreach inst [$block getInsts] {
  if {[string match eco_* [$inst getName]] && ![string match eco_fill_* [$inst getName]]} {
    lappend eco_cells $inst
  }
}
if {![llength $eco_cells]} {
  error "no ECO cell in the layout"
}

proc highlight {label color group type queries} {
  set count 0
  foreach query $queries {
    incr count [select -type $type {*}$query -highlight $group]
  }
  if {$count == 0} {
    error "nothing found for $label"
  }
  lappend ::legend [list $label $color]
  puts [format "%-22s %5d" $label $count]
}

set legend {}
highlight "P1"                  yellow  1 Inst {{-name u_ingress.*}}
highlight "decoder"             cyan    2 Inst {{-name u_decoder.*}}
highlight "ECO cells"           red     4 Inst [lmap inst $eco_cells { list -name [$inst getName] }]
highlight "ECO nets"            green   0 Net  {{-name eco_*}}
gui::clear_selections

# ============================================================================
# Images
# ============================================================================

# The die with the legend in a strip below it, then the ECO's neighbourhood
# at a finer resolution
proc picture {file left bottom right top resolution} {
  set strip [expr {32 * $resolution}]
  set step  [expr {($right - $left) / [llength $::legend]}]
  set x [expr {$left + $step / 2}]
  foreach entry $::legend {
    lassign $entry label color
    add_label -position [list $x [expr {$bottom - 0.6 * $strip}]] -anchor center -color $color $label
    set x [expr {$x + $step}]
  }
  save_image -area [list $left [expr {$bottom - $strip}] $right $top] -resolution $resolution $file
}

set die [$block getDieArea]
picture $::env(REPORTS_DIR)/eco_die.png [expr {[$die xMin] / double($unit)}] [expr {[$die yMin] / double($unit)}] \
  [expr {[$die xMax] / double($unit)}] [expr {[$die yMax] / double($unit)}] 0.45

set xs {}
set ys {}
foreach inst $eco_cells {
  set box [$inst getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
set margin 12.0
picture $::env(REPORTS_DIR)/eco.png \
  [expr {[tcl::mathfunc::min {*}$xs] / double($unit) - $margin}] [expr {[tcl::mathfunc::min {*}$ys] / double($unit) - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] / double($unit) + $margin}] [expr {[tcl::mathfunc::max {*}$ys] / double($unit) + $margin}] 0.04
