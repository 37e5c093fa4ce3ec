# After the clock tree: SRAM clock pins onto the register tree, port budgets against the
# built tree, and timing repair

# Each SRAM clock pin joins the leaf of its own clock's tree whose driver is nearest the
# pin. A leaf is a net of the tree that clocks scan flops; the walk goes through the
# tree's buffers, delay buffers and inverters, and stays out of the gated branches.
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
      if {[regexp {^(BUF|INV)} [[$cell getMaster] getName]]} {
        foreach out [$cell getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      } elseif {[string match SDF* [[$cell getMaster] getName]]} {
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
  lassign [[$inst findITerm $pin_name] getAvgXY] found x y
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

# Every SRAM input needs about 50 ps of hold at every corner. The platform's bar on *xp*
# cells also bars the kit's delay cells (HB*), which do that with a quarter of the buffers.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
