# Long feeds into leaf buffers get a repeater halfway. The tree builder drove the edge
# leaves (ingress on the west, hist_port on the east) over 50 to 124 um of wire from their
# level-3 buffers. That wire is most of their leaf delay and hardly changes with the
# corner, so those registers were clocked early at SS (setup at the ports) and late at FF
# (hold at the ports). A repeater takes the wire delay down to a cell delay, which scales
# like the rest of the tree.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set longest [expr {int([expr {[info exists ::env(EDGE_FEED_UM)] ? $::env(EDGE_FEED_UM) : 40}] * $dbu)}]
set halo [expr {2 * $dbu}]

set ::macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                           [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc in_macro {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Registers that capture the ingress ports, reached from rec_ through port buffers. They
# sat 24 ps behind the registers' mean clock arrival at both corners, which the FF hold
# of their ports pays for with delay cells. Their leaves are fed from one level higher.
set ::ingress_flops {}
foreach port [get_ports {rec_tdata[*] rec_tvalid rec_tlast}] {
  set nets [list [[sta::sta_to_db_port $port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {![$pin isInputSignal]} {
        continue
      }
      if {[string match BUF* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match SDF* $master] && [$pin getMTerm] ne "NULL" && [[$pin getMTerm] getName] eq "D"} {
        dict set ::ingress_flops [$inst getName] 1
      }
    }
  }
}

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return NULL
}

set leaves [lsort [lmap inst [$block getInsts] {
  expr {[string match clkbuf_leaf_* [$inst getName]] ? [$inst getName] : [continue]}
}]]
# global_connect takes new cells master by master, in an order that changes from run to
# run, and the supply nets keep that order. The router then routed two builds of the same
# tree differently. So each repeater gets its supplies as it is made.
proc connect_supplies {inst} {
  set block [$inst getBlock]
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      $iterm connect [$block findNet [expr {$type eq "POWER" ? "VDD" : "VSS"}]]
      $iterm setSpecial
    }
  }
}

source [file join [file dirname [file dirname [file normalize [info script]]]] flow canonical.tcl]
canonical_begin
set repeated 0
set early_leaves {}
foreach name $leaves {
  set leaf [$block findInst $name]
  set feed [[$leaf findITerm A] getNet]
  set parent [driver_of $feed]
  if {$parent eq "NULL"} {
    continue
  }

  # an ingress leaf moves one level up the tree
  set sinks 0
  set captures 0
  foreach pin [[[$leaf findITerm Y] getNet] getITerms] {
    if {[$pin isInputSignal]} {
      incr sinks
      if {[dict exists $::ingress_flops [[$pin getInst] getName]]} {
        incr captures
      }
    }
  }
  set upper [[$parent findITerm A] getNet]
  if {2 * $captures > $sinks && [string match BUF* [[$parent getMaster] getName]] && [driver_of $upper] ne "NULL"} {
    [$leaf findITerm A] disconnect
    [$leaf findITerm A] connect $upper
    utl::info FLW 984 "$name: $captures of $sinks sinks capture ingress ports; fed from [$upper getName]."
    lappend early_leaves $leaf
    set feed $upper
    set parent [driver_of $upper]
  }
  lassign [$leaf getLocation] leaf_x leaf_y
  lassign [$parent getLocation] parent_x parent_y
  set length [expr {abs($leaf_x - $parent_x) + abs($leaf_y - $parent_y)}]
  if {$length <= $longest} {
    continue
  }

  # halfway on the straight line, else at a corner of the L, clear of the macros
  set middle_x [expr {($leaf_x + $parent_x) / 2}]
  set middle_y [expr {($leaf_y + $parent_y) / 2}]
  set spot {}
  foreach candidate [list [list $middle_x $middle_y] [list $leaf_x $parent_y] [list $parent_x $leaf_y] \
                       [list $middle_x $leaf_y] [list $leaf_x $middle_y]] {
    if {![in_macro {*}$candidate]} {
      set spot $candidate
      break
    }
  }
  if {![llength $spot]} {
    utl::warn FLW 985 "$name: no spot clear of the macros for a repeater on [$feed getName]."
    continue
  }

  set master [$leaf getMaster]
  set suffix [string range $name [string length clkbuf_] end]
  set repeater [odb::dbInst_create $block $master "clkrep_$suffix"]
  set net [odb::dbNet_create $block "clknet_rep_$suffix"]
  $net setSigType CLOCK
  [$leaf findITerm A] disconnect
  [$repeater findITerm A] connect $feed
  [$repeater findITerm Y] connect $net
  [$leaf findITerm A] connect $net
  $repeater setLocation {*}$spot
  $repeater setPlacementStatus PLACED
  connect_supplies $repeater
  incr repeated
  utl::info FLW 986 [format "%s: repeater at %.1f, %.1f on a %.1f um feed from %s." $name \
    [expr {[lindex $spot 0] / double($dbu)}] [expr {[lindex $spot 1] / double($dbu)}] \
    [expr {$length / double($dbu)}] [$parent getName]]
}
utl::info FLW 987 "Repeaters on $repeated leaf feeds longer than [expr {$longest / double($dbu)}] um."

# The repeaters take object numbers freed earlier in the stage, in an order that changes
# from run to run. They are made again in order of place, and their supplies marked as
# global_connect marks them.
canonical_end "leaf repeaters"
foreach inst [$block getInsts] {
  if {[string match clkrep_* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        $iterm setSpecial
      }
    }
  }
}

# The other registers that capture ingress ports move to the nearest early leaf.
set reach [expr {40 * $dbu}]
set moved 0
if {[llength $early_leaves]} {
  foreach name [lsort [dict keys $::ingress_flops]] {
    set flop [$block findInst $name]
    set clock_pin [$flop findITerm CLK]
    set leaf_net [$clock_pin getNet]
    set current [driver_of $leaf_net]
    if {$current in $early_leaves} {
      continue
    }
    lassign [$flop getLocation] x y
    set best NULL
    set best_distance $reach
    foreach leaf $early_leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best ne "NULL"} {
      $clock_pin disconnect
      $clock_pin connect [[$best findITerm Y] getNet]
      incr moved
    }
  }
}
utl::info FLW 983 "Moved $moved more ingress capture registers to an early leaf."
global_connect

# The port budgets take their reference register when the constraints are read next, so
# the wires are estimated first, as sign-off reads its SPEF first. Without this the
# reference came from the tree builder's own estimates, and the ingress hold cells were
# chosen against a register about 20 ps off the one that sign-off takes.
estimate_parasitics -placement
