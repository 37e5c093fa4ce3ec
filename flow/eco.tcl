# Timing ECO on the routed database, first step: threshold-voltage swaps. The three flavours
# of a cell share one layout but for the implant layers, so a swap needs no placement or
# routing change. Each session times one sign-off mode (ECO_MODE) at one corner
# (ECO_CORNER), as sign-off does: the port budgets count from a reference register that
# a session picks for its own corners, and a session with both picked one that put a
# scan_in path 4.7 ps apart from sign-off's reading. Per mode, a fast survey lists the
# cells on tight hold paths; the slow session mends setup with faster flavours, away from
# those cells, and hold at SS, and lists the cells on tight setup paths; the fast session
# then mends hold with slower flavours, away from those. What the swaps leave of hold is
# taken by delay cells (flow/eco_cells.tcl, then flow/eco_route.tcl).
source [file join [file dirname [file normalize [info script]]] eco_load.tcl]

# ps. Sign-off judges both checks at 0; the margin covers the difference between this
# session's delay calculation and sign-off's, and a swap must leave the other check at
# least the guard at the swapped cell. A cell is tight when a path through it has less
# than the limit of the other check.
set margin 3
set guard 5
set limit 10
# An endpoint takes a delay cell only with this much setup at SS: one HB1xp67 with its
# wire adds about 30 ps there.
set cell_room 100

# Cells on paths with less than the limit of one check, by name.
proc tight {side} {
  set names {}
  foreach pin [get_pins -hierarchical -filter "direction == output" *] {
    set slack [get_property $pin [expr {$side eq "min" ? "slack_min" : "slack_max"}]]
    if {[string is double -strict $slack] && $slack < $::limit} {
      dict set names [get_full_name [$pin instance]] 1
    }
  }
  return [dict keys $names]
}

# The least slack of one check at a cell's own data inputs, in ps.
proc own_inputs {inst side} {
  set least 1e9
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {![sta::is_clock $pin]} {
      set slack [get_property $pin [expr {$side eq "min" ? "slack_min" : "slack_max"}]]
      if {[string is double -strict $slack] && $slack < $least} {
        set least $slack
      }
    }
  }
  return $least
}

# One swap on the worst path into each endpoint that misses the margin, on the cell
# nearest the endpoint that can take it. Path objects do not survive a swap, so each
# endpoint's path is found afresh. Returns the number of swaps.
proc swap_round {check forbidden} {
  global margin guard
  set side [expr {$check eq "hold" ? "min" : "max"}]
  set other [expr {$check eq "hold" ? "slack_max" : "slack_min"}]
  set other_side [expr {$check eq "hold" ? "max" : "min"}]
  set direction [expr {$check eq "hold" ? "slower" : "faster"}]
  set endpoints {}
  foreach end [find_timing_paths -path_delay $side -slack_max $margin -group_path_count 5000 \
                 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend endpoints [get_full_name [$end pin]]
    utl::info FLW 957 [format "%s %.1f ps at %s (%s)" $check [expr {[$end slack] * 1e12}] \
      [get_full_name [$end pin]] [$end check_role]]
  }
  utl::info FLW 956 "[llength $endpoints] endpoints under their margin for $check."
  set swaps 0
  foreach endpoint $endpoints {
    set end [lindex [find_timing_paths -path_delay $side -to [get_pins $endpoint]] 0]
    set slack [expr {[$end slack] * 1e12}]
    if {$slack >= $margin} {
      continue
    }
    set chosen ""
    foreach pin [lreverse [[$end path] pins]] {
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "output" || [sta::is_clock $pin]} {
        continue
      }
      set target [flavour [get_name [[$pin instance] cell]] $direction]
      if {$target ne "" && [get_property $pin $other] >= $guard + $margin
          && ![dict exists $forbidden [get_full_name [$pin instance]]]} {
        set chosen [list [$pin instance] $target]
        break
      }
    }
    if {$chosen eq ""} {
      continue
    }
    lassign $chosen inst target
    set name [get_full_name $inst]
    set original [get_name [$inst cell]]
    set before [worst_slack -$other_side]
    set own_before [own_inputs $inst $side]
    replace_cell $inst [lindex [get_lib_cells */$target] 0]
    set after [worst_slack -$other_side]
    set own_after [own_inputs $inst $side]
    # A swap must not break the other check anywhere, nor this check at the cell's own
    # inputs (a slower flop needs more hold at D and SI).
    if {($after < $margin && $after < $before) || ($own_after < $margin && $own_after < $own_before)} {
      replace_cell $inst [lindex [get_lib_cells */$original] 0]
      utl::info FLW 959 [format "%s at %s: %s to %s undone (other check %.1f ps, own inputs %.1f ps)" \
        $check $endpoint $name $target $after $own_after]
      continue
    }
    utl::info FLW 954 [format "%s %.1f ps at %s: %s to %s" $check $slack $endpoint $name $target]
    incr swaps
  }
  if {$swaps == 0 && [llength $endpoints]} {
    utl::warn FLW 955 "No swap left for $check at [llength $endpoints] endpoints."
  }
  return $swaps
}

lassign [slacks "routed, extracted"] setup hold
set hold_list $::env(RESULTS_DIR)/5_4_eco_${mode}_hold.txt
set setup_list $::env(RESULTS_DIR)/5_4_eco_${mode}_setup.txt
if {$step eq "survey"} {
  set names [tight min]
  write_list $hold_list $names
  utl::info FLW 961 "[llength $names] cells on paths with less than $limit ps of hold at the $corner corner."
  exit
}

if {$corner eq "slow"} {
  set checks {setup hold}
  set forbidden [read_list $hold_list]
} else {
  set checks {hold}
  set forbidden [read_list $setup_list]
}
foreach check $checks {
  for {set round 1} {$round <= 8} {incr round} {
    if {[swap_round $check [expr {$check eq "setup" ? $forbidden : ($corner eq "fast" ? $forbidden : {})}]] == 0} {
      break
    }
  }
}
lassign [slacks "after the swaps"] setup hold
if {$corner eq "slow"} {
  set names [tight max]
  write_list $setup_list $names
  utl::info FLW 961 "[llength $names] cells on paths with less than $limit ps of setup at the $corner corner."
  # the endpoints with little setup, which the delay-cell step leaves alone
  set ends {}
  foreach end [find_timing_paths -path_delay max -slack_max $cell_room -group_path_count 100000 \
                 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend ends [get_full_name [$end pin]]
  }
  write_list $::env(RESULTS_DIR)/5_4_eco_${mode}_setup_ends.txt [lsort -unique $ends]
  utl::info FLW 962 "[llength [lsort -unique $ends]] endpoints with less than $cell_room ps of setup at the $corner corner."
}

# A setup miss that no swap can mend is left to sign-off; a hold miss goes to the delay-cell
# step.
if {($corner eq "slow" && $setup < 0) || $hold < 0} {
  utl::warn FLW 960 [format "Misses left after the swaps: setup %.1f ps, hold %.1f ps." $setup $hold]
}
report_checks -path_delay [expr {$corner eq "slow" ? "max" : "min"}] -group_path_count 3 -digits 1
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
