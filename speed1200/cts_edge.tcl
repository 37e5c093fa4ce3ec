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

set leaves [lsort [lmap inst [$block getInsts] {
  expr {[string match clkbuf_leaf_* [$inst getName]] ? [$inst getName] : [continue]}
}]]
set repeated 0
foreach name $leaves {
  set leaf [$block findInst $name]
  set feed [[$leaf findITerm A] getNet]
  set parent NULL
  foreach pin [$feed getITerms] {
    if {[$pin isOutputSignal]} {
      set parent [$pin getInst]
    }
  }
  if {$parent eq "NULL"} {
    continue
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
  incr repeated
  utl::info FLW 986 [format "%s: repeater at %.1f, %.1f on a %.1f um feed from %s." $name \
    [expr {[lindex $spot 0] / double($dbu)}] [expr {[lindex $spot 1] / double($dbu)}] \
    [expr {$length / double($dbu)}] [$parent getName]]
}
utl::info FLW 987 "Repeaters on $repeated leaf feeds longer than [expr {$longest / double($dbu)}] um."
global_connect
