# Picture of a speed grade database: cells by unit, SRAM banks outlined, spare clusters
# marked. openroad -gui under QT_QPA_PLATFORM=offscreen, from speed1200/speed1200.mk.
#
# An error under -gui leaves the window's event loop waiting and the exit status is lost,
# so the whole script runs inside a catch that reports the failure on a line of its own.
if {[catch {

read_db $::env(IMAGES_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {box} {
  global dbu
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
    {expr {double($value) / $dbu}}]
}
lassign [microns [$block getDieArea]] die_x0 die_y0 die_x1 die_y1

# classes of cells: highlight group, legend colour, legend text
# The colours are those of the 1.0 units picture (scripts/layout_images.tcl).
set classes [dict create \
  lanes        {0  #00ff00 "histogram lanes"} \
  ingress      {1  #ffff00 "ingress"} \
  parent_store {2  #00ffff "parent store"} \
  hist_port    {3  #ff00ff "histogram port"} \
  gain         {11 #00a0a0 "scanner gain pipeline"} \
  scanner      {8  #ffa500 "scanner"} \
  ring         {6  #b040b0 "ring station"} \
  sequencer    {7  #5060ff "sequencer and resets"} \
  clock        {4  #ff0000 "clock tree"} \
  buffers      {12 #ffc0cb "hold and repair buffers"}]
set units [dict keys $classes]

# Spares go first, because the spare flops are on the clock net and would otherwise count
# as clock tree. The rest is sorted as in the 1.0 picture.
proc unit_of {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return macro
  }
  set name [$inst getName]
  if {[regexp {^spare_[0-9]+_[0-9]+_} $name]} {
    return spare
  }
  if {[$master isFiller] || [string match CORE_WELLTAP* [$master getType]]} {
    return physical
  }
  if {[string match clkload* [lindex [split $name /] end]]} {
    return clock
  }
  if {[$inst getSourceType] eq "TIMING" && ![string match CORE_TIE* [$master getType]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
          && [[$iterm getNet] getSigType] eq "CLOCK"} {
        return clock
      }
    }
    return buffers
  }
  switch -glob -- $name {
    lanes* { return lanes }
    ingress/* { return ingress }
    parent_store/* { return parent_store }
    hist_port/* { return hist_port }
    scanner/gain/* { return gain }
    scanner/* { return scanner }
    ring/* - ring_reset_sync/* { return ring }
    sequencer/* - core_reset_sync/* - port_reset_sync/* - request_sync/* { return sequencer }
  }
  return other
}

set members [dict create]
set macros {}
set clusters [dict create]
foreach inst [$block getInsts] {
  set unit [unit_of $inst]
  switch -- $unit {
    macro { lappend macros $inst }
    spare {
      regexp {^(spare_[0-9]+_[0-9]+)_} [$inst getName] -> cluster
      dict lappend clusters $cluster $inst
    }
    default { dict lappend members $unit $inst }
  }
}
foreach unit $units {
  if {![dict exists $members $unit]} {
    error "no cells of unit $unit in $::env(IMAGES_DB)"
  }
  puts "layout_images: $unit [llength [dict get $members $unit]] cells"
}
if {[llength $macros] == 0} {
  error "no SRAM macros in $::env(IMAGES_DB)"
}
if {[dict size $clusters] == 0} {
  error "no spare cells in $::env(IMAGES_DB)"
}
set spares [concat {*}[dict values $clusters]]
puts "layout_images: [llength $macros] macros, [dict size $clusters] spare clusters of [llength $spares] cells"

# display: cells without fill, SRAM banks outlined by selection (the GUI draws it in
# yellow, a highlight group would fill them)
gui::set_display_controls "*" visible false
gui::set_display_controls "Misc/Labels" visible true
gui::set_display_controls "Rulers" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/Fill cell" visible false
gui::set_display_controls "Misc/Highlight selected" visible true
foreach inst $macros {
  gui::selection_add_inst [$inst getName]
}

foreach unit $units {
  set group [lindex [dict get $classes $unit] 0]
  foreach inst [dict get $members $unit] {
    gui::highlight_inst [$inst getName] $group
  }
}

# Whole block, with a legend column to the right of the die
set width 1800
set area [list $die_x0 $die_y0 [expr {$die_x1 + 0.4 * ($die_x1 - $die_x0)}] $die_y1]
set scale [expr {([lindex $area 2] - [lindex $area 0]) / $width}]
set legend_x [expr {$die_x1 + 10 * $scale}]

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc macro_title {inst} {
  set name [plain_name $inst]
  if {[regexp {^lanes\[(\d+)\]} $name -> index]} {
    return "lane $index"
  }
  if {[regexp {banks\[(\d+)\]} $name -> index]} {
    return "parent bank $index"
  }
  return $name
}

foreach inst $macros {
  lassign [microns [$inst getBBox]] x0 y0 x1 y1
  add_label -position [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] -anchor center \
    -color white -size 14 [macro_title $inst]
}

# Spare cells keep their plain outline, since no highlight colour is left that differs
# from every unit. Each cluster gets a white ring instead, because a cluster is one row
# high and would be lost among the units at this scale. The ring is a label, sized in
# points, and the circle glyph comes out about 1.35 times its size across, so the size
# follows the widest cluster.
set spare_colour #ffffff
set centres {}
set widest 0
dict for {cluster cells} $clusters {
  set x0 1e9
  set y0 1e9
  set x1 -1e9
  set y1 -1e9
  foreach inst $cells {
    lassign [microns [$inst getBBox]] left bottom right top
    set x0 [expr {min($x0, $left)}]
    set y0 [expr {min($y0, $bottom)}]
    set x1 [expr {max($x1, $right)}]
    set y1 [expr {max($y1, $top)}]
  }
  set widest [expr {max($widest, $x1 - $x0)}]
  lappend centres [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
set ring_size [expr {max(20, int(ceil(($widest / $scale + 6) / 1.35)))}]
foreach centre $centres {
  add_label -position $centre -anchor center -color $spare_colour -size $ring_size "\u25ef"
}
puts [format "layout_images: widest spare cluster %.2f um, %.0f px, rings of size %d" \
  $widest [expr {$widest / $scale}] $ring_size]

# titles and legend
add_label -position [list $legend_x [expr {$die_y1 - 14 * $scale}]] -anchor "left center" \
  -color white -size 18 "Cells by unit, spare cells"
add_label -position [list $legend_x [expr {$die_y1 - 40 * $scale}]] -anchor "left center" \
  -color #c0c0c0 -size 14 "dardanelle_gbt, speed grade 1200"
add_label -position [list $legend_x [expr {$die_y1 - 60 * $scale}]] -anchor "left center" \
  -color #c0c0c0 -size 14 $::env(IMAGES_RUN)

set entries {}
foreach unit $units {
  lassign [dict get $classes $unit] group colour text
  lappend entries "\u25a0" $colour $text
}
lappend entries "\u25a0" #909090 "taps and other cells (outline)" \
  "\u25a0" #ffff00 "SRAM macros (outline)" \
  "\u25ef" $spare_colour "spare clusters (ring)"
set y [expr {$die_y1 - 100 * $scale}]
foreach {mark colour text} $entries {
  add_label -position [list $legend_x $y] -anchor "left center" -color $colour -size 16 "$mark $text"
  set y [expr {$y - 24 * $scale}]
}
add_label -position [list $legend_x [expr {$y - 6 * $scale}]] -anchor "left center" -color #c0c0c0 -size 14 \
  "[dict size $clusters] spare clusters of [llength $spares] cells, tie cells included."
add_label -position [list $legend_x [expr {$y - 26 * $scale}]] -anchor "left center" \
  -color #c0c0c0 -size 14 "Fill cells are not drawn."
set ruler_y [expr {$die_y0 + 30 * $scale}]
gui::add_ruler $legend_x $ruler_y [expr {$legend_x + 20}] $ruler_y "scale, um"

save_image -area $area -width $width $::env(IMAGES_OUT)
puts "layout_images: wrote $::env(IMAGES_OUT)"

} message]} {
  puts "layout_images: FAIL, $message"
  exit 1
}
exit
