# Macro placement from the data flow, with keep-outs and channel density caps
#
# Outline: the first synthesis at six lanes gave 7,144 um2 of cells with 8,823 flops. As
# scan flops (+0.073 um2 each), sized at the floorplan and with the taps, they take
# 7,927 um2, and with the macros' 7,271 um2 (6 x 8.36 x 33.6 + 2 x 33.25 x 84) the
# floorplan holds 15,198 um2. At 54% that needs 28,144 um2 of core, which at 1.4:1 is
# 198.5 x 141.75 um (3,676 sites by 525 rows, 54.0%). The die adds 1.08 um on every side,
# 200.664 x 143.91 um (DIE_AREA and CORE_AREA in config.mk).
source [file join [file dirname [info script]] floorplan.tcl]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set core_y [expr {double([[$block getCoreArea] yMin]) / $dbu}]

proc instances_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# lane banks: the first half of the lanes upwards in the left column, mirrored so that
# their pins face the lane channel, and the second half in the right column
set lane_banks [instances_of fakeregfile_128x64]
set per_column [expr {[llength $lane_banks] / 2}]
if {$per_column == 0 || [llength $lane_banks] % 2} {
  utl::error FLW 902 "Expected an even number of lane banks, found [llength $lane_banks]."
}
set index 0
foreach bank $lane_banks {
  set column [expr {$index / $per_column}]
  set x [expr {$core_x + [lindex $lane_column_x $column]}]
  set y [expr {$core_y + $lane_column_y + ($index % $per_column) * 33.6}]
  place_macro -macro_name $bank -location [list $x $y] -orientation [lindex {MY R0} $column]
  incr index
}

# parent banks: bank 0 mirrored and bank 1 not, pins facing the parent channel
set parent_banks [instances_of fakeram7_256x256]
if {[llength $parent_banks] != 2} {
  utl::error FLW 903 "Expected 2 parent banks, found [llength $parent_banks]."
}
foreach bank $parent_banks index {0 1} {
  set x [expr {$core_x + [lindex $parent_bank_x $index]}]
  set y [expr {$core_y + $parent_bank_y}]
  place_macro -macro_name $bank -location [list $x $y] -orientation [lindex {MY R0} $index]
}

foreach bank [concat $lane_banks $parent_banks] {
  [$block findInst $bank] setPlacementStatus FIRM
}

proc macro_box {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
}

# Keep-outs: a halo around every bank, which the placers honour, over the rows that the
# tapcell step cuts there too
set halo [expr {round($macro_halo * $dbu)}]
foreach bank [concat $lane_banks $parent_banks] {
  odb::dbBox_create [$block findInst $bank] $halo $halo $halo $halo
}

# Channel caps: the lane and parent pipelines sit between the banks' pin edges, and a
# density cap there keeps tracks free for the wires into the pins. Only the global placer
# reads the cap; legalization would take it for a full blockage, so global_place_post.tcl
# removes it again.
set left [macro_box [lindex $lane_banks [expr {$per_column - 1}]]]
set right [macro_box [lindex $lane_banks $per_column]]
create_blockage -region [list [expr {[lindex $left 2] + $macro_halo}] $core_y \
  [expr {[lindex $right 0] - $macro_halo}] [lindex $left 3]] -max_density $channel_max_density
set bank0 [macro_box [lindex $parent_banks 0]]
set bank1 [macro_box [lindex $parent_banks 1]]
create_blockage -region [list [expr {[lindex $bank0 2] + $macro_halo}] $core_y \
  [expr {[lindex $bank1 0] - $macro_halo}] [lindex $bank0 3]] -max_density $channel_max_density
