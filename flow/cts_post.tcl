# After the clock tree: SRAM clock pins onto the register tree, port budgets against the
# built tree, and timing repair

# The leaves of a tree: nets that clock scan flops, reached from the root through the
# tree's buffers and inverters, short of the clock gates.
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

# The roots of the trees: the clock ports and the clock gates' outputs.
proc tree_roots {} {
  set roots {}
  foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      lappend roots $net
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm GCLK] getNet]
      if {$net ne "NULL"} {
        lappend roots $net
      }
    }
  }
  return $roots
}

proc driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return NULL
}

proc distance {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# The tree builder's sink clustering can leave a register on a leaf across the die (one
# on the east edge shared a leaf with ingress registers 140 um west, 59 ps late). Such a
# register moves to the nearest leaf of the same tree.
set far [expr {45 * $dbu}]
set gain [expr {20 * $dbu}]
set moved 0
foreach root [tree_roots] {
  set leaves [tree_leaves $root]
  foreach leaf $leaves {
    set here [driver $leaf]
    if {$here eq "NULL"} {
      continue
    }
    foreach pin [$leaf getITerms] {
      set flop [$pin getInst]
      if {![$pin isInputSignal] || ![string match SDF* [[$flop getMaster] getName]]} {
        continue
      }
      lassign [$flop getLocation] x y
      set current [distance $here $x $y]
      if {$current <= $far} {
        continue
      }
      set best NULL
      set best_distance $current
      foreach other $leaves {
        set there [driver $other]
        if {$there ne "NULL" && [distance $there $x $y] < $best_distance} {
          set best $other
          set best_distance [distance $there $x $y]
        }
      }
      if {$best ne "NULL" && $best_distance < $current - $gain} {
        $pin disconnect
        $pin connect $best
        incr moved
        utl::info FLW 942 "[$flop getName] from [$leaf getName] ([expr {$current / $dbu}] um) to [$best getName] ([expr {$best_distance / $dbu}] um)."
      }
    }
  }
}
utl::info FLW 943 "Moved $moved registers to a nearer leaf."

# Each SRAM gets a clock buffer of its own beside its clock pins, driven from the tree one
# level above the nearest leaf buffer of its tree. With 25 fF at the pin, an SRAM on a
# shared leaf took that leaf's slew to 64 to 99 ps at TT. One level up, the SRAM is
# clocked about a buffer delay ahead of its registers: its inputs need 50 ps of hold at
# every corner, which took 600 hold cells with the SRAMs 22 ps behind the lane registers
# at FF, while its write setup had 85 ps to spare and its read paths gain.
set halo [expr {3 * $dbu}]
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  set sram_pin [$inst findITerm $pin_name]
  lassign [$sram_pin getAvgXY] found x y
  set best NULL
  foreach leaf [tree_leaves [$block findNet $net_name]] {
    set here [driver $leaf]
    if {$here ne "NULL" && ($best eq "NULL" || [distance $here $x $y] < [distance [driver $best] $x $y])} {
      set best $leaf
    }
  }
  if {$best eq "NULL"} {
    $sram_pin connect [$block findNet $net_name]
    utl::warn FLW 944 "$inst_name/$pin_name has no leaf; hung on $net_name."
    continue
  }
  set leaf_buffer [driver $best]
  set master [$leaf_buffer getMaster]
  if {![string match BUF* [$master getName]]} {
    $sram_pin connect $best
    utl::info FLW 941 "$inst_name/$pin_name on [$best getName]."
    continue
  }
  set branch [[$leaf_buffer findITerm A] getNet]
  set upper [driver $branch]
  if {$upper ne "NULL" && [string match BUF* [[$upper getMaster] getName]]} {
    set branch [[$upper findITerm A] getNet]
  }
  set name [string map {\\ {} [ _ ] {} . _ / _} $inst_name]
  set net [$block findNet "clknet_sram_$name"]
  if {$net ne "NULL"} {
    # the macro's second clock pin, on the same clock
    $sram_pin connect $net
    utl::info FLW 941 "$inst_name/$pin_name on [$net getName]."
    continue
  }
  set buffer [odb::dbInst_create $block $master "clkbuf_sram_$name"]
  set net [odb::dbNet_create $block "clknet_sram_$name"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $net
  $sram_pin connect $net
  set box [$inst getBBox]
  set buffer_x [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - $halo - [$master getWidth] : [$box xMax] + $halo}]
  $buffer setLocation [expr {max($buffer_x, [[$block getCoreArea] xMin])}] $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 941 "$inst_name/$pin_name on its own [$master getName] from [$branch getName] (leaf [$best getName])."
}

source [file join [file dirname [info script]] scan_restitch.tcl]

# a variant's own clock edits, ahead of the port budgets
if {[info exists ::env(CTS_EDGE_TCL)] && $::env(CTS_EDGE_TCL) ne ""} {
  source $::env(CTS_EDGE_TCL)
}

# Port budgets count from the mean register clock arrival once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# Every SRAM input needs about 50 ps of hold at every corner. The platform's bar on *xp*
# cells also bars the kit's delay cells (HB*), which do that with a quarter of the buffers.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
source [file join [file dirname [info script]] canonical.tcl]
canonical_begin
repair_timing_helper
detailed_placement
canonical_end "tree stage repair"

# a variant's own edits of the repaired tree stage
if {[info exists ::env(CTS_REPAIRED_TCL)] && $::env(CTS_REPAIRED_TCL) ne ""} {
  source $::env(CTS_REPAIRED_TCL)
}
check_placement -verbose
global_connect
