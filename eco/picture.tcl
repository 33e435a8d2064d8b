# ============================================================================
# picture.tcl
# Fixed top with the used spare and edited nets
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(LAYOUT_LEF_FILES) {
  read_lef $lef
}
read_def $::env(ECO_DIR)/final.def

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Layers
# ============================================================================

# Wires and fill are hidden, so that the cells and the highlighted nets
# show.
foreach control {Nets/Power Nets/Ground "Instances/Physical/Fill cell"} {
  gui::set_display_controls $control visible false
}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    gui::set_display_controls Layers/[$layer getName] visible false
  }
}

# ============================================================================
# Highlights
# ============================================================================

# The numbers are the GUI's highlight groups, whose colours the legend repeats.
set used_spares {}
set channel [open $::env(ECO_SPARES_USED)]
foreach line [split [read $channel] \n] {
  set name [string trim [regsub {#.*} $line ""]]
  if {$name ne ""} {
    lappend used_spares $name
  }
}
close $channel
if {![llength $used_spares]} {
  error "no used spare in $::env(ECO_SPARES_USED)"
}

set edited_nets {}
set readers {}
set channel [open $::env(ECO_DIR)/reports/edits.txt]
foreach line [split [read $channel] \n] {
  if {[regexp {^net\s+(\S+)$} $line -> name]} {
    lappend edited_nets $name
  } elseif {[regexp {^gate\s+(\S+)$} $line -> name] && [lsearch -exact $used_spares $name] < 0} {
    lappend readers $name
  }
}
close $channel

foreach name $used_spares {
  if {[$block findInst $name] eq "NULL"} {
    error "no instance $name"
  }
  select -type Inst -name $name -highlight 4
}
foreach name $readers {
  if {[$block findInst $name] eq "NULL"} {
    error "no instance $name"
  }
  select -type Inst -name $name -highlight 1
}
foreach name $edited_nets {
  if {[$block findNet $name] eq "NULL"} {
    error "no net $name"
  }
  select -type Net -name $name -highlight 2
}
gui::clear_selections

# ============================================================================
# Window, legend and image
# ============================================================================

# A window around the used spares and the gates that the edits reach
set xs {}
set ys {}
foreach name [concat $used_spares $readers] {
  set box [[$block findInst $name] getBBox]
  lappend xs [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
  lappend ys [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}
set margin $::env(ECO_PICTURE_MARGIN)
set left   [expr {[tcl::mathfunc::min {*}$xs] - $margin}]
set right  [expr {[tcl::mathfunc::max {*}$xs] + $margin}]
set bottom [expr {[tcl::mathfunc::min {*}$ys] - $margin}]
set top    [expr {[tcl::mathfunc::max {*}$ys] + $margin}]
set strip  [expr {($top - $bottom) / 8.0}]

# Each highlighted cell is named beside it
foreach name [concat $used_spares $readers] {
  set box [[$block findInst $name] getBBox]
  set color [expr {[lsearch -exact $used_spares $name] >= 0 ? "red" : "yellow"}]
  add_label -position [list [expr {[$box xMax] / double($dbu) + 0.3}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
    -anchor "left center" -color $color [string map {\\ {}} $name]
}

set legend [list "used spare" red "gates that the edits reach" yellow "edited nets" cyan]
set step   [expr {($right - $left) / 3.0}]
set x      [expr {$left + $step / 2}]
foreach {label color} $legend {
  add_label -position [list $x [expr {$bottom - 0.5 * $strip}]] -anchor center -color $color $label
  set x [expr {$x + $step}]
}

save_image -area [list $left [expr {$bottom - $strip}] $right $top] -resolution $::env(PICTURE_RESOLUTION) \
  $::env(ECO_DIR)/reports/fix.png
