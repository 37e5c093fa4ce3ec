# Copy of a routed database with its supply wiring rebuilt by another grid script, for a
# static IR estimate of that grid before a flow run of it exists.
# Usage: REGRID_DB=in.odb REGRID_OUT=out.odb PDN_TCL=grid.tcl MACRO_ROWS_HALO_X=2.16 \
#   openroad -exit regrid.tcl

# supply shapes up to M7, vias up to M6-M7
proc lower_shapes {} {
  return [supply_shapes 7]
}

# supply wires on M9, which carry the bumps
proc top_straps {} {
  set shapes {}
  foreach shape [supply_shapes 9] {
    if {[lindex $shape 1] eq "M9"} {
      lappend shapes $shape
    }
  }
  return $shapes
}

proc supply_shapes {top_level} {
  set block [ord::get_db_block]
  set shapes {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL" || $via eq ""} {
            set via [$box getBlockVia]
          }
          set bottom [$via getBottomLayer]
          set keep [expr {[$bottom getRoutingLevel] < $top_level}]
          set name "[$bottom getName]+"
        } else {
          set keep [expr {[[$box getTechLayer] getRoutingLevel] <= $top_level}]
          set name [[$box getTechLayer] getName]
        }
        if {$keep} {
          lappend shapes "$net_name $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
      }
    }
  }
  return [lsort $shapes]
}

read_db $::env(REGRID_DB)
set block [ord::get_db_block]
set before [lower_shapes]
set old_straps [top_straps]

# The M9 pins go too: pdngen takes a pin for an obstruction and would drop every M9 strap
# under one. It makes them again from the new straps.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}
source $::env(PDN_TCL)
pdngen

# Signals were routed around the old shapes below M8, so those must come back unchanged.
set after [lower_shapes]
if {$before ne $after} {
  set missing 0
  foreach shape $before {
    if {[lsearch -sorted -exact $after $shape] < 0} {
      incr missing
    }
  }
  utl::error FLW 991 "The new grid changes supply shapes up to M7: [llength $before] before, [llength $after] after, $missing of the old ones gone."
}

# every M9 strap of the old grid, where the bumps land
set new_straps [top_straps]
foreach strap $old_straps {
  if {[lsearch -exact $new_straps $strap] < 0} {
    utl::error FLW 992 "The new grid has no M9 strap at $strap."
  }
}
puts "regrid: [llength $after] supply shapes up to M7 unchanged, [llength $old_straps] M9 straps kept of [llength $new_straps]"
write_db $::env(REGRID_OUT)
