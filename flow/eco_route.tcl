# ECO route on the routed database: route new cells into the existing wiring, and fill
# again. The cells are the delay cells of flow/eco_cells.tcl (instances named eco_hold_*),
# or those listed in the file ECO_ROUTE_CELLS, such as a functional ECO's. Without such
# cells the database is copied unchanged to ECO_OUTPUT.
#
# ECO_ROUTE_SCOPE chooses how much wiring is routed again:
# - near (the default): the detailed router reroutes every net that has a guide, so only
#   the changed nets and the nets whose guides pass within 5 um of a new cell keep their
#   guides; every other net keeps its wires as they are, and the router reads them as
#   obstacles. The nets that keep guides lose their old wires too and are routed from
#   their guides afresh: the router chooses access points anew in each run, and a net
#   whose old wire still reached a pin inside a routing window whose chosen access point
#   lay outside it stopped the router (DRT-1231, "Pin ... does not have access point", on
#   a scan input in the 1.1 ECO on run canon1223's database; runs/eco_skip.rst).
# - all: every signal net loses its wires and is routed afresh from the new global
#   route's guides; placement, the grid and the new cells stay as they are. The eco stage
#   (flow/flow.mk) runs this scope when the near scope stops with DRT-1231. On the
#   rebuilt 1.0 and speed-grade layouts the near scope stopped so on scan-enable pins 55
#   to 80 um from any new cell, with only the changed nets guided as well, and the whole
#   reroute of the 1.0 database ended with 0 markers (runs/reset_race.rst).
#
# The tree's non-default rules (double spacing) are taken off the clock nets first: the
# router reads the existing clock wires against them and rips up the pins' neighbours,
# which then have no guide to be routed with. Sign-off's design rules do not include the
# non-default spacing.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
set block [ord::get_db_block]
set output $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
set scope [expr {[info exists ::env(ECO_ROUTE_SCOPE)] && $::env(ECO_ROUTE_SCOPE) ne "" ? $::env(ECO_ROUTE_SCOPE) : "near"}]
if {$scope ni {near all}} {
  error "ECO_ROUTE_SCOPE is $scope; it must be near or all."
}

set cells {}
if {[info exists ::env(ECO_ROUTE_CELLS)] && $::env(ECO_ROUTE_CELLS) ne ""} {
  set channel [open $::env(RESULTS_DIR)/$::env(ECO_ROUTE_CELLS)]
  foreach name [split [string trim [read $channel]] \n] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "$::env(ECO_ROUTE_CELLS) names $name, which the database lacks."
    }
    lappend cells $inst
  }
  close $channel
} else {
  foreach inst [$block getInsts] {
    if {[string match eco_hold_* [$inst getName]]} {
      lappend cells $inst
    }
  }
}
if {[llength $cells] == 0} {
  utl::info FLW 970 "No new cell to route."
  file copy -force $::env(RESULTS_DIR)/$::env(ECO_INPUT) $output
  exit
}

source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-M7

# The changed nets are the nets of the new cells' pins; their old wires are removed. The
# global router's incremental mode does not see cells that an earlier session inserted,
# so the whole block is routed globally again, and the guides of the nets that are neither
# changed nor near a new cell are then cleared.
set changed [dict create]
foreach inst $cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route
dict for {name net} $changed {
  if {[llength [$net getGuides]] == 0} {
    error "The global route left the changed net $name without a guide."
  }
}

set ::windows {}
foreach inst $cells {
  set box [$inst getBBox]
  set reach [expr {5 * [$block getDbUnitsPerMicron]}]
  lappend ::windows [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                     [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}
proc near {net} {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    foreach window $::windows {
      lassign $window x0 y0 x1 y1
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
        return 1
      }
    }
  }
  return 0
}
set guided 0
set afresh 0
set rules 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr rules
  }
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {$scope eq "all" || [dict exists $changed [$net getName]] || [near $net]} {
    incr guided
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr afresh
    }
  } else {
    $net clearGuides
  }
}
utl::info FLW 971 "Scope $scope: [llength $cells] new cells, [dict size $changed] changed nets, $guided nets with guides\
  ($afresh of them unchanged nets whose wires were taken off), $rules non-default rules taken off."

set report $::env(REPORTS_DIR)/[expr {[info exists ::env(RUN_LOG_NAME_STEM)] ? $::env(RUN_LOG_NAME_STEM) : "5_4_eco_route"}]_drc.rpt
detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
set channel [open $report]
set markers [regexp -all -line {^violation type} [read $channel]]
close $channel
if {$markers > 0 || ![design_is_routed]} {
  error "The ECO route left $markers markers (see $report) or unrouted nets."
}
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $output
