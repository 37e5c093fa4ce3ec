# After the clock tree: SRAM clock pins onto the register tree, port budgets against the
# built tree, and timing repair

# Each SRAM clock pin joins the leaf of its own clock's tree whose driver is nearest. A
# leaf is a net of the tree that clocks flops; the walk stays out of the gated branches.
proc tree_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set drives_register 0
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set cell [$pin getInst]
      if {[string match clkbuf* [$cell getName]] || [string match clkload* [$cell getName]]} {
        foreach out [$cell getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      } elseif {[regexp {^(SDF|DFF)} [[$cell getMaster] getName]]} {
        set drives_register 1
      }
    }
    if {$drives_register} {
      lappend leaves $net
    }
  }
  return $leaves
}

set block [ord::get_db_block]
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  lassign [$inst getLocation] x y
  set best NULL
  set best_distance {}
  foreach leaf [tree_leaves [$block findNet $net_name]] {
    foreach pin [$leaf getITerms] {
      if {[$pin isOutputSignal]} {
        lassign [[$pin getInst] getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq "NULL"} {
    set best [$block findNet $net_name]
  }
  [$inst findITerm $pin_name] connect $best
  utl::info FLW 941 "$inst_name/$pin_name on [$best getName]."
}

# Port budgets count from the mean register clock arrival once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
