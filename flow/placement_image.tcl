# Placement picture for runs/: cells coloured by unit over the macros, without the grid.
# openroad -gui with IMAGE_DB and IMAGE_FILE set (QT_QPA_PLATFORM=offscreen).
read_db $::env(IMAGE_DB)

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# one highlight group per unit, by instance name
set group 0
foreach pattern $::env(IMAGE_UNITS) {
  select -type Inst -name $pattern -highlight $group
  incr group
}

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
save_image -area $area -width 1600 $::env(IMAGE_FILE)
exit
