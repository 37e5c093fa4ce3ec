# The speed grade's swaps again on the extraction of the eco stage's own route
# (ECO_ROUTED_TCL, flow/flow.mk): the same sessions as the first swaps, by flow/eco.tcl,
# then step "capture" at the fast corner. A route from scratch of the eco database
# (flow/eco_route.tcl, scope all) moves slack: in run mend1200b the speed grade's rerouted
# database read func setup -4.8 ps at SS and hold -3.2 ps at FF in the flow's own
# sessions, where the swaps had left +4.0 and +4.9 ps before the route. Swaps change no
# wire, so these sessions need no further route.
#
# Step "ports", the first of these sessions, is step "ports" of speed1200/eco_port_clocks.tcl:
# clock buffers above port registers that the route left early take the slower flavour.
#
# Step "capture": eco.tcl swaps only cells on a path's data side. In run mend1200c the
# swaps left hold at -0.03 ps at FF on lanes[3].lane_unit/address_bin[0] SI, fed straight
# from ingress/record_bins[21], already RVT. The capture flop itself was LVT; as RVT it
# needs 3.0 ps less hold at SI and D (sign-off's extraction, the same cells otherwise).
# So each flop whose D or SI hold is under the margin takes the slower flavour, if it is
# not on a tight setup path (eco.tcl's list from the slow session), and keeps it only
# where its own inputs gain and the worst hold does not fall.
if {$::env(ECO_STEP) eq "ports"} {
  source [file join [file dirname [file normalize [info script]]] eco_port_clocks.tcl]
  exit
}
if {$::env(ECO_STEP) ne "capture"} {
  source [file join [file dirname [file dirname [file normalize [info script]]]] flow eco.tcl]
  exit
}
source [file join [file dirname [file dirname [file normalize [info script]]]] flow eco_load.tcl]
set margin 3
set forbidden [read_list $::env(RESULTS_DIR)/5_4_eco_${mode}_setup.txt]

proc own_hold {inst} {
  set least 1e9
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {![sta::is_clock $pin]} {
      set slack [get_property $pin slack_min]
      if {[string is double -strict $slack] && $slack < $least} {
        set least $slack
      }
    }
  }
  return $least
}

lassign [slacks "before the capture swaps"] setup hold
set flops {}
foreach end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 5000 \
               -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set pin [$end pin]
  if {[$pin is_top_level_port]} {
    continue
  }
  dict set flops [get_full_name [$pin instance]] 1
}
set swaps 0
foreach name [dict keys $flops] {
  set inst [get_cells $name]
  set original [get_name [$inst cell]]
  set slower [flavour $original slower]
  if {$slower eq "" || [dict exists $forbidden $name]} {
    utl::info FLW 975 "capture $name ($original): no slower flavour, or on a tight setup path"
    continue
  }
  set own_before [own_hold $inst]
  set worst_before [worst_slack -min]
  replace_cell $inst [lindex [get_lib_cells */$slower] 0]
  set own_after [own_hold $inst]
  set worst_after [worst_slack -min]
  if {$own_after <= $own_before || $worst_after < $worst_before && $worst_after < $margin} {
    replace_cell $inst [lindex [get_lib_cells */$original] 0]
    utl::info FLW 976 [format "capture %s: %s to %s undone (own inputs %.1f to %.1f ps, worst %.1f ps)" \
      $name $original $slower $own_before $own_after $worst_after]
    continue
  }
  utl::info FLW 977 [format "capture %s: %s to %s, own inputs %.1f to %.1f ps" $name $original $slower \
    $own_before $own_after]
  incr swaps
}
lassign [slacks "after [expr {$swaps}] capture swaps"] setup hold
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
