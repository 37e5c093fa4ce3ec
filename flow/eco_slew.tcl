# Timing ECO on the routed database, last step: slew. A route from scratch (flow/eco_route.tcl,
# scope all) can lay a long net on lower metal than before: in the 1.0 rebuild of the
# mended RTL two hold cells (HB4xp67, RVT) each driving one scan input 53 um away reached
# 369 ps at SS against Liberty's 320 ps limit, which sign-off's electrical check failed.
# Step "mend", at the slow corner: the driver of each pin over ECO_SLEW_TARGET ps (Liberty's
# limit, or this design-wide one where lower) takes the next faster flavour, round by round,
# as in flow/eco.tcl, so that no placement or wire changes. The swapped cells are listed in
# 5_4_eco_slew_swaps.txt, which the mode's first session starts afresh.
# Step "check", at the fast corner: hold through every swapped cell must keep the swaps'
# margin (ECO_SLEW_HOLD_MARGIN, 3 ps), else the stage stops.
source [file join [file dirname [file normalize [info script]]] eco_load.tcl]

# ps: 20 ps under the kit's 320 ps limit on data pins at SS, for the difference between
# this session's delay calculation and sign-off's (1 ps on the pins above).
set target [expr {[info exists ::env(ECO_SLEW_TARGET)] && $::env(ECO_SLEW_TARGET) ne "" ?
                  $::env(ECO_SLEW_TARGET) : 300}]
set margin [expr {[info exists ::env(ECO_SLEW_HOLD_MARGIN)] && $::env(ECO_SLEW_HOLD_MARGIN) ne "" ?
                  $::env(ECO_SLEW_HOLD_MARGIN) : 3}]
set swaps_file $::env(RESULTS_DIR)/5_4_eco_slew_swaps.txt

# Pins over the limit, from the checker's own report.
proc over_limit {} {
  with_output_to_variable text { report_check_types -max_slew -violators -verbose }
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^Pin (\S+) [v^]} $line -> name]} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}

proc driver {name} {
  set pin [get_pins $name]
  if {[get_property $pin direction] eq "output"} {
    return [$pin instance]
  }
  foreach other [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    return [$other instance]
  }
  return ""
}

if {$step eq "mend"} {
  set_max_transition $target [current_design]
  set swapped [expr {$mode eq "func" ? {} : [dict keys [read_list $swaps_file]]}]
  for {set round 1} {$round <= 3} {incr round} {
    set pins [over_limit]
    utl::info FLW 980 "$mode $corner round $round: [llength $pins] pins over $target ps of slew."
    set done {}
    foreach name $pins {
      set inst [driver $name]
      if {$inst eq "" || [dict exists $done [get_full_name $inst]]} {
        continue
      }
      dict set done [get_full_name $inst] 1
      set original [get_name [$inst cell]]
      set faster [flavour $original faster]
      if {$faster eq ""} {
        utl::warn FLW 981 "slew at $name: [get_full_name $inst] ($original) has no faster flavour."
        continue
      }
      replace_cell $inst [lindex [get_lib_cells */$faster] 0]
      lappend swapped [get_full_name $inst]
      utl::info FLW 982 "slew at $name: [get_full_name $inst] $original to $faster"
    }
    if {[dict size $done] == 0} {
      break
    }
  }
  set left [over_limit]
  write_list $swaps_file [lsort -unique $swapped]
  lassign [slacks "after the slew swaps"] setup hold
  if {[llength $left]} {
    utl::warn FLW 983 "[llength $left] pins left over $target ps of slew: [join $left {, }]"
  }
  orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
  exit
}

# check
lassign [slacks "after the slew swaps"] setup hold
set short {}
foreach name [dict keys [read_list $swaps_file]] {
  set paths [find_timing_paths -path_delay min -through [get_pins -of_objects [get_cells $name] -filter "direction == output"]]
  if {[llength $paths] == 0} {
    continue
  }
  set slack [expr {[[lindex $paths 0] slack] * 1e12}]
  utl::info FLW 984 [format "hold through %s: %.1f ps" $name $slack]
  if {$slack < $margin} {
    lappend short $name
  }
}
if {[llength $short]} {
  error "Hold through slew swaps under $margin ps in $mode at the $corner corner: [join $short {, }]"
}
