# Cropped picture of a functional ECO's new cells on its routed database, for runs/.
# openroad -gui under QT_QPA_PLATFORM=offscreen, from eco/skip.mk (make eco-image).
#
# An error under -gui leaves the window's event loop waiting and the exit status is lost,
# so the whole script runs inside a catch that reports the failure on a line of its own.
if {[catch {

read_db $::env(IMAGES_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# new cells by unit
# legend colours are those of the GUI's highlight groups 0, 1 and 2
set groups {ring {0 #00ff00 "ring station"} sequencer {2 #00ffff "sequencer"} scanner {1 #ffff00 "scanner"}}
set channel [open $::env(IMAGES_CELLS)]
set names [split [string trim [read $channel]] \n]
close $channel
set x0 1e9
set y0 1e9
set x1 -1e9
set y1 -1e9
set counts [dict create]
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "$name is not in $::env(IMAGES_DB)"
  }
  set unit [lindex [split [string map {\\ {}} $name] /] 0]
  if {![dict exists $groups $unit]} {
    error "$name belongs to no pictured unit"
  }
  gui::highlight_inst $name [lindex [dict get $groups $unit] 0]
  dict incr counts $unit
  set box [$inst getBBox]
  set x0 [expr {min($x0, [$box xMin] / double($dbu))}]
  set y0 [expr {min($y0, [$box yMin] / double($dbu))}]
  set x1 [expr {max($x1, [$box xMax] / double($dbu))}]
  set y1 [expr {max($y1, [$box yMax] / double($dbu))}]
}

# view: the new cells highlighted by unit; the 1.0 logic cells and all wires hidden, since
# at this scale they cover the highlights; tap cells, macro outlines and a few physical
# cells stay as landmarks; a strip below for the legend
gui::set_display_controls "*" visible false
gui::set_display_controls "Misc/Labels" visible true
gui::set_display_controls "Rulers" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/Fill cell" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false

set width 1800
set margin 4
set area [list [expr {$x0 - $margin}] [expr {$y0 - $margin - 0.12 * ($y1 - $y0 + 2 * $margin)}] \
  [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
set scale [expr {([lindex $area 2] - [lindex $area 0]) / $width}]
set x [expr {[lindex $area 0] + 10 * $scale}]
set y [expr {$y0 - $margin - 14 * $scale}]
add_label -position [list $x $y] -anchor "left center" -color white -size 18 \
  "Release 1.1 ECO cells, dardanelle_gbt, $::env(IMAGES_RUN)"
set index 0
foreach {unit entry} $groups {
  lassign $entry group colour text
  add_label -position [list [expr {$x + $index * 450 * $scale}] [expr {$y - 30 * $scale}]] \
    -anchor "left center" -color $colour -size 16 "\u25a0 new cells, $text ([dict get $counts $unit])"
  incr index
}
set ruler_x [expr {[lindex $area 2] - 20 - 80 * $scale}]
gui::add_ruler $ruler_x [expr {$y - 60 * $scale}] [expr {$ruler_x + 10}] [expr {$y - 60 * $scale}] "scale, um"
save_image -area $area -width $width $::env(IMAGES_OUT)
puts "layout_images: wrote $::env(IMAGES_OUT), [llength $names] cells in [format {%.1f x %.1f} [expr {$x1 - $x0}] [expr {$y1 - $y0}]] um"

} message]} {
  puts "layout_images: FAIL, $message"
  exit 1
}
exit
