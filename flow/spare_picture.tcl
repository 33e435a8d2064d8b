# ============================================================================
# spare_picture.tcl
# Picture of the spare clusters and revision ties
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(LAYOUT_LEF_FILES) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/final.def

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Layers
# ============================================================================

# Wires and fill are hidden, so that the cells show.
foreach control {Nets/Power Nets/Ground "Instances/Physical/Fill cell"} {
  gui::set_display_controls $control visible false
}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    gui::set_display_controls Layers/[$layer getName] visible false
  }
}

# ============================================================================
# Groups
# ============================================================================

# The numbers are the GUI's highlight groups, whose colours the legend repeats.
set groups {
  "spare gates and ties" red    4
  "spare flops"          yellow 1
  "revision ties"        cyan   2
}
foreach {label color group} $groups {
  set group_of($label) $group
  set count($label) 0
}

set boxes {}
set revision_boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^spare(\d\d)_(.*)$} $name -> cluster role]} {
    set label [expr {[string match flop* $role] ? "spare flops" : "spare gates and ties"}]
    set box [$inst getBBox]
    if {![dict exists $boxes $cluster]} {
      dict set boxes $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign [dict get $boxes $cluster] x0 y0 x1 y1
    dict set boxes $cluster [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                                  [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  } elseif {[string match u_status.g_revision*.u_tie_* [string map {\\ {}} $name]]} {
    set label "revision ties"
    set box [$inst getBBox]
    lappend revision_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      expr {$value / double($dbu)}
    }]
  } else {
    continue
  }
  select -type Inst -name $name -highlight $group_of($label)
  incr count($label)
}
gui::clear_selections
if {!$count(spare gates and ties) || !$count(spare flops)} {
  error "no spare cells in $::env(RESULTS_DIR)/final.def"
}

# Cluster numbers above each cluster
dict for {cluster box} $boxes {
  lassign $box x0 y0 x1 y1
  add_label -position [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {$y1 / double($dbu) + 1.0}]] \
    -anchor center -color white $cluster
}

# The revision ties are a few sites wide, so their place is named as well
if {[llength $revision_boxes]} {
  set xs [lmap box $revision_boxes { expr {([lindex $box 0] + [lindex $box 2]) / 2} }]
  set ys [lmap box $revision_boxes { lindex $box 3 }]
  add_label -position [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathfunc::max {*}$ys] + 1.0}]] \
    -anchor center -color cyan ID
}

set legend {}
foreach {label color group} $groups {
  if {$count($label)} {
    lappend legend [list "$label ($count($label))" $color]
  }
}

# ============================================================================
# Legend and image
# ============================================================================

set die    [$block getDieArea]
set left   [expr {[$die xMin] / double($dbu)}]
set bottom [expr {[$die yMin] / double($dbu)}]
set right  [expr {[$die xMax] / double($dbu)}]
set top    [expr {[$die yMax] / double($dbu)}]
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
  $::env(REPORTS_DIR)/spares.png
