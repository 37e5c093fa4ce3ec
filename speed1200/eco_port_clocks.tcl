# The speed grade's port-clock steps: clock buffers above early port registers go from
# LVT to RVT, which has the same footprint, so no wire changes. Sign-off bounds each port
# register's clock arrival to its distance from the mean arrival of all registers.
#
# Step "first", on the extracted route at SS before the eco stage's own route: the leaf
# buffers of port registers clocked more than ECO_PORT_EARLY_PS ahead of the registers'
# mean arrival. In the first full run the east-edge leaves that clock hist_port and the
# parent store's bank reads sat 38 to 42.5 ps ahead of the mean at SS against a limit of
# 41.7 ps, where the tree stage had estimated them inside it. The later steps repair the
# hold that the swap costs.
#
# Step "ports", on the extraction of the eco stage's own route (flow/flow.mk, ahead of the
# routed swaps): the route from scratch moves the clock wires, and in run mend1200d it
# left hist_port/hout_valid 49.5 ps ahead of the mean at SS in sign-off's extraction,
# behind leaf buffers that step "first" had already made RVT. So, for the port register
# furthest ahead, the lowest LVT or SLVT buffer on its clock path whose subtree drives no
# macro and no port register later than ECO_PORT_LATE_PS after the mean takes the slower
# flavour; then timing is updated and the next register taken, until none is more than
# ECO_PORT_TARGET_PS ahead or none has such a buffer.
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


# The clock pins of registers below a clock buffer's output, through buffers, inverters
# and clock gates; "macro" when a macro is among them.
proc subtree_sinks {inst} {
  set found {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[$master isBlock]} {
        return macro
      }
      if {[regexp {^(BUF|INV|ICG)} [$master getName]]} {
        set below [subtree_sinks $load]
        if {$below eq "macro"} {
          return macro
        }
        lappend found {*}$below
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend found [$load getName]
      }
    }
  }
  return $found
}

# The clock buffers from a register's clock pin up to the root, nearest first.
proc clock_path {pin} {
  set path {}
  set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm CLK]
  while {[set net [$iterm getNet]] ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|ICG)} [[$driver getMaster] getName]]} {
      break
    }
    lappend path $driver
    set iterm ""
    foreach candidate [$driver getITerms] {
      if {[$candidate isInputSignal] && [[$candidate getMTerm] getName] in {A CLK}} {
        set iterm $candidate
      }
    }
    if {$iterm eq ""} {
      break
    }
  }
  return $path
}

proc ports_step {} {
  set target [expr {[info exists ::env(ECO_PORT_TARGET_PS)] ? $::env(ECO_PORT_TARGET_PS) : 36.0}]
  set late [expr {[info exists ::env(ECO_PORT_LATE_PS)] ? $::env(ECO_PORT_LATE_PS) : 15.0}]
  slacks "routed, extracted"
  set given_up [dict create]
  set swapped 0
  for {set round 0} {$round < 40} {incr round} {
    lassign [port_spread "round $round"] mean pins arrivals
    set worst ""
    set worst_delta 0.0
    set deltas [dict create]
    foreach pin $pins value $arrivals {
      set name [get_full_name [$pin instance]]
      if {[dict exists $::port_cells $name]} {
        dict set deltas [[sta::sta_to_db_inst [$pin instance]] getName] [expr {$value - $mean}]
        if {$value - $mean < $worst_delta && ![dict exists $given_up $name]} {
          set worst $pin
          set worst_delta [expr {$value - $mean}]
        }
      }
    }
    if {$worst eq "" || -$worst_delta <= $target} {
      break
    }
    set chosen ""
    foreach buffer [clock_path $worst] {
      set master [[$buffer getMaster] getName]
      set slower [flavour $master slower]
      if {$slower eq "" || ![regexp {^(BUF|INV)} $master]} {
        continue
      }
      set sinks [subtree_sinks $buffer]
      if {$sinks eq "macro"} {
        continue
      }
      set latest -1e9
      foreach sink $sinks {
        if {[dict exists $deltas $sink]} {
          set latest [expr {max($latest, [dict get $deltas $sink])}]
        }
      }
      if {$latest > $late} {
        continue
      }
      set chosen [list $buffer $master $slower [llength $sinks] $latest]
      break
    }
    if {$chosen eq ""} {
      utl::info FLW 994 [format "%s: %.1f ps ahead of the mean, no buffer on its clock path can take a slower flavour." \
        [get_full_name [$worst instance]] [expr {-$worst_delta}]]
      dict set given_up [get_full_name [$worst instance]] 1
      continue
    }
    lassign $chosen buffer master slower count latest
    replace_cell [$buffer getName] $slower
    incr swapped
    utl::info FLW 993 [format "%s (%.1f ps ahead): %s %s to %s, %d registers below, latest port register %.1f ps." \
      [get_full_name [$worst instance]] [expr {-$worst_delta}] [$buffer getName] $master $slower $count $latest]
  }
  utl::info FLW 995 "$swapped clock buffers above early port registers swapped to a slower flavour."
  port_spread "after"
  slacks "after the clock swaps"
}

if {$step eq "ports"} {
  ports_step
} else {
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
}
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
