# Timing ECO on the routed database, second step: a delay cell ahead of each endpoint whose
# hold the swaps left under the target, in one sign-off mode (ECO_MODE) at the fast corner.
# The target is ECO_HOLD_TARGET ps, by default the swaps' own margin. An endpoint takes a
# cell only where the slow session of the mode found at least the swaps' cell room of setup
# (5_4_eco_MODE_setup_ends.txt lists those with less); the others are reported and left to
# sign-off. The cells are placed beside their endpoints with every other cell locked, and
# routed by flow/eco_route.tcl. A session that inserts nothing writes its input unchanged.
source [file join [file dirname [file normalize [info script]]] eco_load.tcl]

set margin 3
set target [expr {[info exists ::env(ECO_HOLD_TARGET)] && $::env(ECO_HOLD_TARGET) ne "" ?
                  $::env(ECO_HOLD_TARGET) : $margin}]
set delay_cell HB1xp67_ASAP7_75t_R
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set little_setup [read_list $::env(RESULTS_DIR)/5_4_eco_${mode}_setup_ends.txt]

lassign [slacks "after the swaps"] setup hold
set endpoints {}
foreach end [find_timing_paths -path_delay min -slack_max $target -group_path_count 100000 \
               -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set pin [$end pin]
  set name [get_full_name $pin]
  if {[$pin is_top_level_port] || [dict exists $endpoints $name]} {
    continue
  }
  dict set endpoints $name [expr {[$end slack] * 1e12}]
}
utl::info FLW 963 "[dict size $endpoints] endpoints under $target ps of hold in $mode at the $corner corner."

set inserted {}
set left {}
dict for {name slack} $endpoints {
  if {[dict exists $little_setup $name]} {
    lappend left $name
    utl::warn FLW 964 [format "hold %.1f ps at %s: too little setup for a delay cell" $slack $name]
    continue
  }
  if {[llength $inserted] == 0} {
    # the fillers make room for the cells; flow/eco_route.tcl puts them back
    remove_fillers
  }
  set pin [get_pins $name]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set index [llength $inserted]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  insert_buffer -buffer_cell [lindex [get_lib_cells */$delay_cell] 0] -load_pins [list $pin] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_hold_${mode}_$index -net_name eco_hold_${mode}_net_$index
  utl::info FLW 965 [format "hold %.1f ps at %s: %s inserted" $slack $name $delay_cell]
  lappend inserted $name
}

if {[llength $inserted] == 0} {
  utl::info FLW 966 "No delay cell in $mode."
  file copy -force $::env(RESULTS_DIR)/$::env(ECO_INPUT) $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
  exit
}

# Only the new cells move: every other instance is locked while they are legalized.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_hold_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
lassign [slacks "with [llength $inserted] delay cells, their wires estimated"] setup hold
utl::info FLW 967 "[llength $inserted] delay cells in $mode, [llength $left] endpoints left without one."
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
