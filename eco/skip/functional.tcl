# Release 1.1 on the routed 1.0 database: CHILD_SKIP and SIBLING_SKIP in the ring station,
# their copies in the sequencer, the exclusion at the gain pipeline's input tag and
# revision 2 in ID. The patch only adds cells and rewires pins, so no 1.0 cell moves or
# goes. Its logic is written out below against registers and ports of the 1.0 netlist,
# whose names synthesis keeps, and equiv proves the result equal to the patched RTL's own
# synthesis.
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::added {}
set ::rewired [dict create]
set ::serial 0

# netlist access

proc inst {name} {
  set found [[ord::get_db_block] findInst $name]
  if {$found eq "NULL"} {
    utl::error FLW 981 "The 1.0 database has no instance $name."
  }
  return $found
}

proc pin_net {name pin} {
  set net [[[inst $name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 982 "$name/$pin is not connected."
  }
  return $net
}

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return NULL
}

# A port's value inside the block, past the single-load buffers and delay cells that the
# flow put at the pin.
proc port_net {name} {
  set port [[ord::get_db_block] findBTerm $name]
  if {$port eq "NULL"} {
    utl::error FLW 983 "The 1.0 database has no port $name."
  }
  set net [$port getNet]
  while {1} {
    set loads [lmap pin [$net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
    if {[llength $loads] != 1} {
      return $net
    }
    set cell [[lindex $loads 0] getInst]
    if {![regexp {^(BUF|HB)} [[$cell getMaster] getName]]} {
      return $net
    }
    set net [[$cell findITerm Y] getNet]
  }
}

# new cells and nets

proc new_cell {unit master inputs} {
  set block [ord::get_db_block]
  set index [incr ::serial]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $unit/eco_skip_$index]
  if {$cell eq "NULL"} {
    utl::error FLW 984 "Cannot create $master."
  }
  set output [odb::dbNet_create $block $unit/eco_skip_net_$index]
  foreach {pin net} $inputs {
    [$cell findITerm $pin] connect $net
  }
  [$cell findITerm Y] connect $output
  lappend ::added $cell
  return $output
}

proc new_flop {name clock enable} {
  set block [ord::get_db_block]
  set flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] $name]
  if {$flop eq "NULL"} {
    utl::error FLW 985 "Cannot create the register $name."
  }
  [$flop findITerm CLK] connect $clock
  [$flop findITerm SE] connect $enable
  [$flop findITerm QN] connect [odb::dbNet_create $block ${name}_qn]
  lappend ::added $flop
  return $flop
}

# Takes a register's D pin off its net, which then feeds the patch, and returns that net.
proc cut_d {name} {
  set pin [[inst $name] findITerm D]
  set net [$pin getNet]
  $pin disconnect
  dict set ::rewired [$net getName] $net
  return $net
}

proc join_d {name net} {
  [[inst $name] findITerm D] connect $net
}

proc qn {flop} {
  return [[$flop findITerm QN] getNet]
}

# ring station: request decode

set bit {}
foreach index {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31
               32 33 34 35 36 37 38 39 40 41 42 43 44 45 46 47} {
  dict set bit $index [port_net "ring_in_data\[$index\]"]
}
set valid [port_net ring_in_valid]
proc b {index} {
  return [dict get $::bit $index]
}

set request_low [qn [inst {ring/request$_SDFFE_PP0P_}]]
set acknowledge_low [qn [inst {ring/core_levels/data_out\[2\]$_DFF_P_}]]
set busy_low [qn [inst {ring/core_levels/data_out\[1\]$_DFF_P_}]]
set ring_reset [qn [inst {ring_reset_sync/stages\[1\]$_DFF_PN0_}]]

set station_high [new_cell ring OR5x1_ASAP7_75t_R [list A [b 41] B [b 42] C [b 43] D [b 44] E [b 45]]]
set address_high [new_cell ring OR5x1_ASAP7_75t_R [list A [b 35] B [b 36] C [b 37] D [b 38] E [b 39]]]
set upper_clear [new_cell ring NOR3x1_ASAP7_75t_R [list A [b 47] B $station_high C $address_high]]
set station_request [new_cell ring AND3x1_ASAP7_75t_R [list A $valid B [b 40] C $upper_clear]]
set not_write [new_cell ring INVx1_ASAP7_75t_R [list A [b 46]]]
set idle [new_cell ring AND3x1_ASAP7_75t_R [list A $request_low B $acknowledge_low C $busy_low]]
set read_request [new_cell ring AND2x2_ASAP7_75t_R [list A $station_request B $not_write]]
set write_request [new_cell ring AND3x1_ASAP7_75t_R [list A $station_request B [b 46] C $idle]]

set bit32_low [new_cell ring INVx1_ASAP7_75t_R [list A [b 32]]]
set bit33_low [new_cell ring INVx1_ASAP7_75t_R [list A [b 33]]]
set at_child [new_cell ring AND3x1_ASAP7_75t_R [list A [b 34] B [b 32] C $bit33_low]]
set at_sibling [new_cell ring AND3x1_ASAP7_75t_R [list A [b 34] B [b 33] C $bit32_low]]
set at_id [new_cell ring NOR3x1_ASAP7_75t_R [list A [b 34] B [b 33] C [b 32]]]
set at_skip [new_cell ring OR2x2_ASAP7_75t_R [list A $at_child B $at_sibling]]

set read_child [new_cell ring AND2x2_ASAP7_75t_R [list A $read_request B $at_child]]
set read_sibling [new_cell ring AND2x2_ASAP7_75t_R [list A $read_request B $at_sibling]]
set read_id [new_cell ring AND2x2_ASAP7_75t_R [list A $read_request B $at_id]]
set not_read_id [new_cell ring NAND2x1_ASAP7_75t_R [list A $read_request B $at_id]]
set any_request [new_cell ring OR2x2_ASAP7_75t_R [list A $read_request B $write_request]]
set not_accepted [new_cell ring NAND2x1_ASAP7_75t_R [list A $any_request B $at_skip]]

# The write enable of the data echo reaches all 32 data bits, so it is built twice.
set write_skip_low [new_cell ring AND2x2_ASAP7_75t_R [list A $write_request B $at_skip]]
set write_skip_high [new_cell ring AND2x2_ASAP7_75t_R [list A $write_request B $at_skip]]
dict set hold child [new_cell ring NAND2x1_ASAP7_75t_R [list A $write_request B $at_child]]
dict set hold sibling [new_cell ring NAND2x1_ASAP7_75t_R [list A $write_request B $at_sibling]]

# ring station: the two registers, reset by the ring reset, written while idle

set not_reset [new_cell ring INVx2_ASAP7_75t_R [list A $ring_reset]]
set scan_enable [pin_net {ring/request$_SDFFE_PP0P_} SE]
set ring_clock [pin_net {ring/request$_SDFFE_PP0P_} CLK]
set ring_flops {}
foreach side {child sibling} {
  foreach index {0 1 2 3 4 5} {
    set flop [new_flop "ring/${side}_skip\\\[$index\\\]\$_SDFFE_PP0P_" $ring_clock $scan_enable]
    set keep [new_cell ring NAND2x1_ASAP7_75t_R [list A [dict get $hold $side] B [qn $flop]]]
    join_d [$flop getName] [new_cell ring OA211x2_ASAP7_75t_R \
      [list A1 [b $index] A2 [dict get $hold $side] B $keep C $not_reset]]
    dict set ring_low $side $index [qn $flop]
    dict set ring_value $side $index [new_cell ring INVx1_ASAP7_75t_R [list A [qn $flop]]]
    lappend ring_flops $flop
  }
}

# ring station: responses. A request to 0x05 or 0x06 met the default arm in 1.0, so its
# old response is REFUSED with zero data, and the patch only raises bits.
proc out_data {index} {
  return "ring/ring_out_data\\\[$index\\\]\$_DFF_P_"
}
join_d [out_data 46] [new_cell ring AND2x2_ASAP7_75t_R [list A [cut_d [out_data 46]] B $not_accepted]]
foreach index {0 1 2 3 4 5} {
  set echo [new_cell ring AO21x1_ASAP7_75t_R [list A1 $write_skip_low A2 [b $index] B [cut_d [out_data $index]]]]
  join_d [out_data $index] [new_cell ring AO221x1_ASAP7_75t_R \
    [list A1 $read_child A2 [dict get $ring_value child $index] \
          B1 $read_sibling B2 [dict get $ring_value sibling $index] C $echo]]
}
join_d [out_data 8] [new_cell ring AO22x1_ASAP7_75t_R \
  [list A1 [cut_d [out_data 8]] A2 $not_read_id B1 $write_skip_low B2 [b 8]]]
join_d [out_data 9] [new_cell ring AO211x2_ASAP7_75t_R \
  [list A1 $write_skip_low A2 [b 9] B $read_id C [cut_d [out_data 9]]]]
foreach index {6 7 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31} {
  set enable [expr {$index < 16 ? $write_skip_low : $write_skip_high}]
  join_d [out_data $index] [new_cell ring AO21x1_ASAP7_75t_R \
    [list A1 $enable A2 [b $index] B [cut_d [out_data $index]]]]
}

# sequencer: the core's copies, taken with the rest of the configuration at a start. The
# start's enable is found at LAMBDA's bit 0, whose next state is
# OA21(station value, not start, NAND2(own QN, not start)).
set lambda {sequencer/lambda\[0\]$_DFFE_PP_}
set lambda_next [driver_of [pin_net $lambda D]]
set not_start [[[$lambda_next getInst] findITerm A2] getNet]
set keep_pin [[$lambda_next getInst] findITerm B]
set keep_cell [expr {[$keep_pin getNet] eq "NULL" ? "NULL" : [driver_of [$keep_pin getNet]]}]
if {![string match OA21x* [[[$lambda_next getInst] getMaster] getName]] || $keep_cell eq "NULL"
    || ![string match NAND2* [[[$keep_cell getInst] getMaster] getName]]
    || [lsort [lmap pin [[$keep_cell getInst] getITerms] {expr {[$pin isInputSignal] ? [[$pin getNet] getName] : [continue]}}]]
       ne [lsort [list [[qn [inst $lambda]] getName] [$not_start getName]]]} {
  utl::error FLW 986 "LAMBDA bit 0 in the sequencer is not the enable structure that the patch expects."
}
set not_start_local [new_cell sequencer BUFx2_ASAP7_75t_R [list A $not_start]]
set start [new_cell sequencer INVx2_ASAP7_75t_R [list A $not_start_local]]
set core_clock [pin_net $lambda CLK]
set core_enable [pin_net $lambda SE]
set core_flops {}
foreach side {child sibling} {
  foreach index {0 1 2 3 4 5} {
    set flop [new_flop "sequencer/${side}_skip\\\[$index\\\]\$_DFFE_PP_" $core_clock $core_enable]
    join_d [$flop getName] [new_cell sequencer AOI22x1_ASAP7_75t_R \
      [list A1 $start A2 [dict get $ring_low $side $index] B1 $not_start_local B2 [qn $flop]]]
    dict set core_low $side $index [qn $flop]
    lappend core_flops $flop
  }
}

# scanner: the candidate's side and feature pick a mask bit, and a set bit joins the
# exclusion term. Features 6 and 7 do not exist at six lanes and are never skipped.
set feature_low {}
set feature {}
foreach index {0 1 2} {
  lappend feature_low [qn [inst "scanner/left_feature\\\[$index\\\]\$_DFF_P_"]]
  lappend feature [new_cell scanner INVx1_ASAP7_75t_R [list A [lindex $feature_low end]]]
}
lassign $feature f0 f1 f2
lassign $feature_low nf0 nf1 nf2
set side_low [qn [inst {scanner/left_side$_DFF_P_}]]
set side [new_cell scanner INVx1_ASAP7_75t_R [list A $side_low]]
set upper [new_cell scanner AND2x2_ASAP7_75t_R [list A $f2 B $nf1]]
set beyond [new_cell scanner AND2x2_ASAP7_75t_R [list A $f2 B $f1]]
foreach name {child sibling} {
  set low [dict get $core_low $name]
  set pair01 [new_cell scanner AO22x1_ASAP7_75t_R [list A1 $f0 A2 [dict get $low 1] B1 $nf0 B2 [dict get $low 0]]]
  set pair23 [new_cell scanner AO22x1_ASAP7_75t_R [list A1 $f0 A2 [dict get $low 3] B1 $nf0 B2 [dict get $low 2]]]
  set pair45 [new_cell scanner AO22x1_ASAP7_75t_R [list A1 $f0 A2 [dict get $low 5] B1 $nf0 B2 [dict get $low 4]]]
  set lower [new_cell scanner AO22x1_ASAP7_75t_R [list A1 $f1 A2 $pair23 B1 $nf1 B2 $pair01]]
  dict set kept $name [new_cell scanner AO221x1_ASAP7_75t_R \
    [list A1 $upper A2 $pair45 B1 $nf2 B2 $lower C $beyond]]
}
set skipped [new_cell scanner AOI22x1_ASAP7_75t_R \
  [list A1 $side A2 [dict get $kept sibling] B1 $side_low B2 [dict get $kept child]]]
set tag {scanner/gain_in_tag\[11\]$_DFF_P_}
join_d $tag [new_cell scanner OR2x2_ASAP7_75t_R [list A [cut_d $tag] B $skipped]]

# scan: each group of new registers follows one 1.0 register of its clock, and takes over
# that register's link to the rest of its chain
proc scan_link {host} {
  set net [[$host findITerm QN] getNet]
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    if {[[$pin getMTerm] getName] eq "SI"} {
      return $pin
    }
    set cell [$pin getInst]
    set next [$cell findITerm Y]
    while {[regexp {^(BUF|HB)} [[$cell getMaster] getName]] && $next ne "NULL"} {
      set loads [lmap load [[$next getNet] getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
      if {[llength [[$next getNet] getBTerms]] > 0} {
        return $pin
      }
      if {[llength $loads] != 1} {
        break
      }
      if {[[[lindex $loads 0] getMTerm] getName] eq "SI"} {
        return $pin
      }
      set cell [[lindex $loads 0] getInst]
      set next [$cell findITerm Y]
    }
  }
  utl::error FLW 987 "[$host getName] has no scan link to follow."
}

proc splice {host flops} {
  set link [scan_link $host]
  set net [[$host findITerm QN] getNet]
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [qn $flop]
  }
  $link disconnect
  $link connect $net
  utl::info FLW 988 "[llength $flops] registers spliced into the scan chain after [$host getName]."
}

splice [inst {ring/request$_SDFFE_PP0P_}] $ring_flops
splice [inst $lambda] $core_flops

# placement: each new cell starts at the mean of the 1.0 pins that it touches, then of
# its new neighbours, and is legalised with every 1.0 cell locked
set fresh [dict create]
foreach cell $::added {
  dict set fresh $cell 1
}
proc neighbours {cell} {
  set points {}
  foreach pin [$cell getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[string match *CLK* [[$pin getMTerm] getName]] || [[$pin getMTerm] getName] in {SE}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $cell} {
        lappend points [$other getInst]
      }
    }
  }
  return $points
}
foreach cell $::added {
  $cell setPlacementStatus NONE
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach cell $::added {
    set x 0
    set y 0
    set count 0
    foreach other [neighbours $cell] {
      if {[$other getPlacementStatus] eq "NONE"} {
        continue
      }
      lassign [$other getLocation] other_x other_y
      incr x $other_x
      incr y $other_y
      incr count
    }
    if {$count > 0} {
      $cell setLocation [expr {$x / $count}] [expr {$y / $count}]
      $cell setPlacementStatus PLACED
    }
  }
}
foreach cell $::added {
  if {[$cell getPlacementStatus] eq "NONE"} {
    utl::error FLW 989 "[$cell getName] has no placed neighbour."
  }
}

remove_fillers
set locked {}
foreach cell [$block getInsts] {
  if {[$cell getPlacementStatus] eq "PLACED" && ![dict exists $fresh $cell]} {
    $cell setPlacementStatus LOCKED
    lappend locked $cell
  }
}
detailed_placement
foreach cell $locked {
  $cell setPlacementStatus PLACED
}
check_placement -verbose

# record of the change
set report [open $::env(REPORTS_DIR)/5_3_functional.rpt w]
set masters [dict create]
foreach cell $::added {
  dict incr masters [[$cell getMaster] getName]
}
puts $report "cells added: [llength $::added]"
dict for {master count} $masters {
  puts $report "  $master $count"
}
puts $report "1.0 nets rewired: [dict size $::rewired]"
close $report

set list [open $::env(RESULTS_DIR)/5_3_functional_cells.txt w]
puts $list [join [lmap cell $::added {$cell getName}] \n]
close $list
utl::info FLW 990 "[llength $::added] cells added, [dict size $::rewired] register inputs rewired."
orfs_write_db $::env(RESULTS_DIR)/5_3_functional.odb
