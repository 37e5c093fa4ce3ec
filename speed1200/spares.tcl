# Spare cells for metal-only ECOs, in clusters on a regular grid over the standard-cell rows

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# One cluster: nine gates on one tie cell, and a scan flop. The gates are LVT, which the
# Vt mix leaves unrestricted, and an ECO can still swap a gate to SLVT in place.
set spare_ratio 0.01
set cluster_gates {
  nand NAND2x1_ASAP7_75t_L nand NAND2x1_ASAP7_75t_L
  nor NOR2x1_ASAP7_75t_L nor NOR2x1_ASAP7_75t_L
  inv INVx1_ASAP7_75t_L inv INVx1_ASAP7_75t_L
  buf BUFx2_ASAP7_75t_L aoi AOI22x1_ASAP7_75t_L oai OAI22x1_ASAP7_75t_L
}
set flop_master [$db findMaster SDFHx1_ASAP7_75t_L]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set cluster_size [expr {[llength $cluster_gates] / 2 + 1}]

# cells to count against
set cells 0
set scan_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILL|DECAP)} $name]} {
    continue
  }
  incr cells
  if {[string match SDFH* $name] && [[$inst findITerm SE] getNet] ne "NULL"} {
    lappend scan_flops $inst
  }
}
set clusters_wanted [expr {int(ceil($spare_ratio * $cells / $cluster_size))}]

set clock [[$block findBTerm clk] getNet]
if {$clock eq "NULL" || [llength $scan_flops] == 0} {
  utl::error FLW 1201 "Spare flops need the clk net and scan flops with an enable."
}

# A cluster fits where one row holds its whole width; rows stop at the macro halos.
set cluster_width 0
foreach {kind name} $cluster_gates {
  incr cluster_width [[$db findMaster $name] getWidth]
}
incr cluster_width [expr {[$flop_master getWidth] + [$tie_master getWidth]}]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
proc row_at {x y width} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x + $width <= [$box xMax]} {
      return $row
    }
  }
  return NULL
}

# The pitch starts from the row area shared out among the clusters and shrinks until
# enough grid points fall on rows.
set core [$block getCoreArea]
set pitch [expr {sqrt($row_area / $clusters_wanted)}]
while 1 {
  set columns [expr {int([$core dx] / $pitch)}]
  set rows [expr {int([$core dy] / $pitch)}]
  set step_x [expr {double([$core dx]) / $columns}]
  set step_y [expr {double([$core dy]) / $rows}]
  set sites {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {round([$core xMin] + ($column + 0.5) * $step_x - $cluster_width / 2)}]
      set y [expr {round([$core yMin] + ($row + 0.5) * $step_y)}]
      set placed_row [row_at $x $y $cluster_width]
      if {$placed_row ne "NULL"} {
        lappend sites [list $column $row $x $placed_row]
      }
    }
  }
  if {[llength $sites] >= $clusters_wanted} {
    break
  }
  set pitch [expr {$pitch * 0.97}]
}

proc nearest_flop {flops x y} {
  set best NULL
  set best_distance 0
  foreach flop $flops {
    lassign [$flop getLocation] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  return $best
}

proc place_cell {inst row x} {
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus PLACED
}

# Gates and the tie cell are wired first and marked dont_touch last, because odb refuses
# to connect a pin of a dont_touch cell or net. Supplies come from the grid's global
# connections for the same reason.
set kept {}
set kept_nets {}
set gates 0
set flops 0
foreach site $sites {
  lassign $site column row x placed_row
  set prefix "spare_${column}_${row}"

  set tie [odb::dbInst_create $block $tie_master "${prefix}_tie"]
  set low [odb::dbNet_create $block "${prefix}_low"]
  [$tie findITerm L] connect $low
  place_cell $tie $placed_row $x
  set x [expr {$x + [$tie_master getWidth]}]
  lappend kept $tie
  lappend kept_nets $low

  set counts {}
  foreach {kind name} $cluster_gates {
    set index [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    dict set counts $kind [expr {$index + 1}]
    set gate [odb::dbInst_create $block [$db findMaster $name] "${prefix}_${kind}_$index"]
    foreach pin [$gate getITerms] {
      if {[$pin isInputSignal]} {
        $pin connect $low
      }
    }
    place_cell $gate $placed_row $x
    set x [expr {$x + [[$gate getMaster] getWidth]}]
    lappend kept $gate
    incr gates
  }

  # The flop stays free of dont_touch, so that the tree builder can give it a leaf and the
  # chain stitch its scan input and output.
  set flop [odb::dbInst_create $block $flop_master "${prefix}_flop"]
  lassign [list $x [[$placed_row getBBox] yMin]] flop_x flop_y
  set enable [[[nearest_flop $scan_flops $flop_x $flop_y] findITerm SE] getNet]
  [$flop findITerm CLK] connect $clock
  [$flop findITerm D] connect $low
  [$flop findITerm SE] connect $enable
  place_cell $flop $placed_row $x
  incr flops
}

global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
foreach net $kept_nets {
  $net setDoNotTouch 1
}
utl::info FLW 1202 [format "Spares: %d clusters on a %d x %d grid (pitch %.1f um), %d gates and %d flops for %d cells (%.2f%%)." \
  [llength $sites] $columns $rows [expr {$pitch / $dbu}] $gates $flops $cells [expr {100.0 * ($gates + $flops) / $cells}]]
