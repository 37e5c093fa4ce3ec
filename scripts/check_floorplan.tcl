# Holds the placed database and the flow's settings to the floorplan and scan targets.
# Runs in the flow's environment (flow/flow.mk, target flow-check) on CHECK_DB, the placed
# database, and CHECK_FLOORPLAN_DB, the floorplan; exits with 1 on any miss.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)
set ::env(SCAN_EN_FREE) 1
read_sdc [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]/func.sdc

set failures 0
proc check {ok message} {
  if {$ok} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr ::failures
  }
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
set die [$block getDieArea]
set core [$block getCoreArea]

# utilization at the floorplan, scan flops and taps included: 54% +- 2 points
set target_utilization 54.0
set utilization_tolerance 2.0
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(CHECK_FLOORPLAN_DB)
set floorplan [[$floorplan_db getChip] getBlock]
set area 0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set floorplan_core [$floorplan getCoreArea]
set utilization [expr {100.0 * $area / (double([$floorplan_core dx]) * [$floorplan_core dy])}]
check [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
  [format "utilization at the floorplan %.1f%% (target %.0f%% +- %.0f)" $utilization $target_utilization $utilization_tolerance]

# macros: legal, R0 or MY, inside the core, on the manufacturing grid, apart
set grid [$tech getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  lassign [$macro getLocation] x y
  check [expr {[$macro getOrient] in {R0 MY}}] "$name orientation [$macro getOrient] is R0 or MY"
  check [expr {[$macro getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is fixed ([$macro getPlacementStatus])"
  check [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] \
    "$name lies inside the core"
  check [expr {$x % $grid == 0 && $y % $grid == 0}] "$name at ([um $x], [um $y]) is on the manufacturing grid"
}
foreach first $macros {
  foreach second $macros {
    if {$first >= $second} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    set apart [expr {[$a xMax] <= [$b xMin] || [$b xMax] <= [$a xMin] || [$a yMax] <= [$b yMin] || [$b yMax] <= [$a yMin]}]
    if {!$apart} {
      check 0 "[$first getName] and [$second getName] do not overlap"
    }
  }
}

proc macros_of {master} {
  set found {}
  foreach macro $::macros {
    if {[[$macro getMaster] getName] eq $master} {
      lappend found $macro
    }
  }
  return $found
}

# lane banks: two columns of abutted banks, half the lanes each, left MY and right R0,
# pins facing
set lanes [macros_of fakeregfile_128x64]
set per_column [expr {[llength $lanes] / 2}]
check [expr {$per_column > 0 && [llength $lanes] % 2 == 0}] "an even number of lane banks ([llength $lanes])"
set columns [dict create]
foreach bank $lanes {
  dict lappend columns [[$bank getBBox] xMin] $bank
}
check [expr {[dict size $columns] == 2}] "lane banks stand in 2 columns ([dict size $columns])"
set column_x [lsort -integer [dict keys $columns]]
set arranged {}
if {[llength $column_x] == 2} {
  set arranged [list [lindex $column_x 0] MY left [lindex $column_x 1] R0 right]
}
foreach {x orient side} $arranged {
  set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [dict get $columns $x]]
  check [expr {[llength $banks] == $per_column}] "$side lane column holds $per_column banks"
  set abutted 1
  foreach lower [lrange $banks 0 end-1] upper [lrange $banks 1 end] {
    if {[[$lower getBBox] yMax] != [[$upper getBBox] yMin]} {
      set abutted 0
    }
  }
  check $abutted "$side lane column is abutted"
  foreach bank $banks {
    check [expr {[$bank getOrient] eq $orient}] "[$bank getName] in the $side column is $orient"
  }
}
if {[llength $column_x] == 2} {
  set left_edge [[lindex [dict get $columns [lindex $column_x 0]] 0] getBBox]
  set right_edge [[lindex [dict get $columns [lindex $column_x 1]] 0] getBBox]
  check [expr {[$right_edge xMax] - [$core xMin] <= 0.4 * [$core dx]}] "lane columns in the west ([um [expr {[$left_edge xMin] - [$core xMin]}]] to [um [expr {[$right_edge xMax] - [$core xMin]}]] um)"
}

# parent banks: south, bank 0 MY on the left, bank 1 R0 on the right, pins facing
set parents [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [macros_of fakeram7_256x256]]
check [expr {[llength $parents] == 2}] "2 parent banks ([llength $parents])"
foreach bank $parents orient {MY R0} {
  check [expr {[$bank getOrient] eq $orient}] "parent bank [$bank getName] is $orient"
  check [expr {[[$bank getBBox] yMin] - [$core yMin] < 1.0 * $dbu}] "parent bank [$bank getName] sits on the south edge of the core"
}
if {[llength $parents] == 2 && [llength $column_x] == 2} {
  check [expr {[[[lindex $parents 0] getBBox] xMin] > [$right_edge xMax]}] "parent banks lie east of the lane banks"
}

# keep-outs: a halo on every macro and no row within it; a density cap in each channel
# while the floorplan goes into global placement
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
foreach macro $macros {
  set box [$macro getBBox]
  set clear 1
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r xMax] > [$box xMin] - $halo && [$r xMin] < [$box xMax] + $halo &&
        [$r yMax] > [$box yMin] - $halo && [$r yMin] < [$box yMax] + $halo} {
      set clear 0
    }
  }
  set keep_out [$macro getHalo]
  set haloed [expr {$keep_out ne "NULL" && min([$keep_out xMin], [$keep_out yMin], [$keep_out xMax], [$keep_out yMax]) >= $halo}]
  check [expr {$clear && $haloed}] "[$macro getName] has a [um $halo] um halo with no row in it"
}
proc channel_capped {block low high} {
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100 && [$box xMin] >= $low && [$box xMax] <= $high && [$box getDX] > 0} {
      return 1
    }
  }
  return 0
}
if {[llength $column_x] == 2} {
  check [channel_capped $floorplan [$left_edge xMax] [$right_edge xMin]] "density cap in the lane channel at the floorplan"
}
if {[llength $parents] == 2} {
  check [channel_capped $floorplan [[[lindex $parents 0] getBBox] xMax] [[[lindex $parents 1] getBBox] xMin]] "density cap in the parent channel at the floorplan"
}

# pins on their edges; the ingress in the middle half of the west edge
proc pin_side {bterm} {
  set box [$bterm getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return inside
}
set misplaced {}
set layers_ok 1
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -glob $name {
    rec_* { set side west }
    hin_* - hout_* { set side east }
    ring_* { set side north }
    default { set side south }
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [pin_side $bterm] ne $side} {
    lappend misplaced "$name ([pin_side $bterm], not $side)"
    continue
  }
  if {$side eq "west"} {
    set y [expr {([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2}]
    if {$y < [$die yMin] + [$die dy] / 4 || $y > [$die yMax] - [$die dy] / 4} {
      lappend misplaced "$name (west, but outside the middle half)"
    }
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 7} {
        set layers_ok 0
      }
    }
  }
}
check [expr {[llength $misplaced] == 0}] "pins on their edges[expr {[llength $misplaced] ? ": [lrange $misplaced 0 9]" : ""}]"
check $layers_ok "pins on M7 or below"

# routing layers: signals on M1 to M7, and M8 and M9 for the grid alone
check [expr {$::env(MAX_ROUTING_LAYER) eq "M7"}] "MAX_ROUTING_LAYER is M7 ($::env(MAX_ROUTING_LAYER))"
check [expr {$::env(MIN_ROUTING_LAYER) in {M1 M2}}] "MIN_ROUTING_LAYER is M1 or M2 ($::env(MIN_ROUTING_LAYER))"
set high_signal {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    lappend high_signal [$net getName]
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
        && [[$decoder getLayer] getRoutingLevel] > 7} {
      lappend high_signal [$net getName]
      break
    }
  }
}
check [expr {[llength $high_signal] == 0}] "no signal wires above M7 or as special wires"

# supplies: every supply pin on its net, and both grids connected
set loose {}
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set type [[$pin getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$pin getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend loose "[$inst getName]/[[$pin getMTerm] getName]"
    }
  }
}
check [expr {[llength $loose] == 0}] "every supply pin on VDD or VSS[expr {[llength $loose] ? ": [lrange $loose 0 9]" : ""}]"
foreach net {VDD VSS} {
  set grid_fault [catch {check_power_grid -net $net} message]
  check [expr {!$grid_fault}] "power grid of $net is connected"
}

# scan: every flop a scan flop on scan_en, nine chains within their clocks
proc is_port {object} {
  return [string match *_dbBTerm $object]
}
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}
proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}
# The driver of a net, past buffers and inverters: an iterm, a bterm or NULL.
proc source_of {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return $bterm
        }
      }
    }
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      return $driver
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return NULL
}
# The loads of a net, past buffers: iterms and bterms.
proc loads_of {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads $bterm
      }
    }
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      if {[is_buffer [$pin getInst]]} {
        set out [[$pin getInst] findITerm Y]
        if {[$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      } else {
        lappend loads $pin
      }
    }
  }
  return $loads
}

# The kit has no scan flop with an asynchronous clear, so the reset synchronizers, whose
# clear comes straight from rst_n or ring_rst_n, stay off the chains and are listed.
set plain {}
set synchronizers {}
set scan_flops {}
set unenabled {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFASR* $master]} {
    set clear [source_of [[$inst findITerm RESETN] getNet]]
    if {$clear ne "NULL" && [is_port $clear] && [$clear getName] in {rst_n ring_rst_n}} {
      lappend synchronizers [$inst getName]
      continue
    }
  }
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    lappend plain "[$inst getName] ($master)"
  } elseif {[string match SDFH* $master]} {
    lappend scan_flops $inst
    set source [source_of [[$inst findITerm SE] getNet]]
    if {$source eq "NULL" || [$source getName] ne "scan_en"} {
      lappend unenabled [$inst getName]
    }
  }
}
check [expr {[llength $plain] == 0}] "every flop a scan flop[expr {[llength $plain] ? ": [lrange $plain 0 9]" : ""}]"
if {[llength $synchronizers]} {
  puts "note: [llength $synchronizers] reset synchronizer flops with an asynchronous clear stay off the chains: $synchronizers"
}
check [expr {[llength $unenabled] == 0}] "every scan flop enabled by scan_en[expr {[llength $unenabled] ? ": [lrange $unenabled 0 9]" : ""}]"

set clock_of [dict create]
foreach clock {clk ring_clk} {
  foreach cell [all_registers -clock $clock -cells] {
    dict set clock_of [sta::sta_to_db_inst $cell] $clock
  }
}
set on_chain [dict create]
for {set index 0} {$index < 9} {incr index} {
  set clock [expr {$index < 8 ? "clk" : "ring_clk"}]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set fault ""
  set last NULL
  while {$fault eq ""} {
    if {$net eq "NULL"} {
      set fault "open after $length flops"
      break
    }
    set loads [loads_of $net]
    set next {}
    set ends 0
    foreach load $loads {
      if {[is_port $load]} {
        if {[$load getName] eq "scan_out\[$index\]"} {
          set ends 1
        }
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        lappend next [$load getInst]
      }
    }
    if {$ends} {
      break
    }
    if {[llength $next] != 1} {
      set fault "[llength $next] scan inputs after $length flops"
      break
    }
    set flop [lindex $next 0]
    if {[dict exists $on_chain $flop]} {
      set fault "[$flop getName] stands on two chains or loops"
      break
    }
    dict set on_chain $flop $index
    if {![dict exists $clock_of $flop] || [dict get $clock_of $flop] ne $clock} {
      set fault "[$flop getName] is not on $clock"
    }
    incr length
    set last $flop
    set net [[$flop findITerm QN] getNet]
  }
  if {$fault eq "" && $last ne "NULL"} {
    # A chain must not end on a synchronizer's first stage: a flop whose D comes from the
    # other clock or from an asynchronous reset pin.
    set source [source_of [[$last findITerm D] getNet]]
    if {$source ne "NULL"} {
      if {[is_port $source]} {
        if {[$source getName] in {rst_n ring_rst_n}} {
          set fault "ends on [$last getName], fed from [$source getName]"
        }
      } elseif {[dict exists $clock_of [$source getInst]] && [dict get $clock_of [$source getInst]] ne $clock} {
        set fault "ends on [$last getName], a first synchronizer stage"
      }
    }
  }
  check [expr {$fault eq "" && $length > 0}] "scan chain $index on $clock: $length flops[expr {$fault ne "" ? ", $fault" : ""}]"
}
check [expr {[dict size $on_chain] == [llength $scan_flops]}] "[dict size $on_chain] of [llength $scan_flops] scan flops on the chains"

# Vt mix: SLVT at most 35% of the cells
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master] || [string match FILL* $master] || [string match DECAP* $master]} {
    continue
  }
  incr cells
  if {[string match *_SL $master]} {
    incr slvt
  }
}
check [expr {$slvt <= 0.35 * $cells}] [format "SLVT %.1f%% of %d cells (at most 35%%)" [expr {100.0 * $slvt / max($cells, 1)}] $cells]

puts "$failures failed"
if {$failures} {
  exit 1
}
