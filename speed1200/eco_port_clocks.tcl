# First ECO step of the speed grade, on the extracted route at SS: the leaf buffers of
# port registers clocked more than ECO_PORT_EARLY_PS ahead of the registers' mean arrival
# go from LVT to RVT, which has the same footprint, so no wire changes. In the first full
# run the east-edge leaves that clock hist_port and the parent store's bank reads sat
# 38 to 42.5 ps ahead of the mean at SS against a limit of 41.7 ps, where the tree stage
# had estimated them inside it. The later steps repair the hold that the swap costs.
source [file join [file dirname [file dirname [file normalize [info script]]]] flow eco_load.tcl]
set early [expr {[info exists ::env(ECO_PORT_EARLY_PS)] ? $::env(ECO_PORT_EARLY_PS) : 36.0}]

proc arrival {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

proc clock_pins {} {
  set found {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend found $pin
    }
  }
  return $found
}

# port registers, as scripts/port_clocks.tcl finds them
set port_cells [dict create]
set inputs [get_ports -filter "direction == input" {rec_* hin_* hout_tready}]
set outputs [get_ports -filter "direction == output" {rec_* hin_* hout_*}]
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  if {![$pin is_top_level_port]} {
    dict set port_cells [get_full_name [$pin instance]] 1
  }
}
foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
  if {![$pin is_top_level_port]} {
    dict set port_cells [get_full_name [$pin instance]] 1
  }
}

proc port_spread {label} {
  set pins [clock_pins]
  set arrivals [lmap pin $pins {arrival $pin}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set worst 0.0
  foreach pin $pins value $arrivals {
    if {[dict exists $::port_cells [get_full_name [$pin instance]]]} {
      set worst [expr {max($worst, abs($value - $mean))}]
    }
  }
  utl::info FLW 990 [format "Port registers %s: at most %.1f ps from the mean arrival %.1f ps." $label $worst $mean]
  return [list $mean $pins $arrivals]
}

slacks "routed, extracted"
lassign [port_spread "before"] mean pins arrivals
set leaves [dict create]
foreach pin $pins value $arrivals {
  if {[dict exists $port_cells [get_full_name [$pin instance]]] && $mean - $value > $early} {
    set net [[[sta::sta_to_db_inst [$pin instance]] findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set leaves [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
}
set swapped 0
foreach name [lsort [dict keys $leaves]] {
  set buffer [dict get $leaves $name]
  set master [[$buffer getMaster] getName]
  if {![regexp {^(BUF\w+_ASAP7_75t)_L$} $master -> stem]} {
    continue
  }
  replace_cell $name ${stem}_R
  incr swapped
  utl::info FLW 991 "$name: $master to ${stem}_R."
}
utl::info FLW 992 "$swapped leaf buffers of early port registers swapped to RVT."
port_spread "after"
slacks "after the leaf swaps"
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
