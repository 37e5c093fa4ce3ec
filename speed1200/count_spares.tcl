# Spare cells in SPARE_DB by kind and by region, with their ties, enables and chains;
# exits with 1 on any miss
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set failures 0
proc check {ok message} {
  if {$ok} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr ::failures
  }
}
proc first {items} {
  set items [lsort -unique $items]
  return [expr {[llength $items] ? ": [llength $items], such as [lrange $items 0 9]" : ""}]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}
# The port or cell pin behind a net, past buffers and inverters
proc source_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return $bterm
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
proc is_port {object} {
  return [string match *_dbBTerm $object]
}
proc from_port {net name} {
  set source [source_of $net]
  return [expr {$source ne "NULL" && [is_port $source] && [$source getName] eq $name}]
}
# A tie must drive the pin directly; through a buffer or inverter the pin is logic.
proc from_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return 0
  }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [regexp {^TIE(LO|HI)} [[[$pin getInst] getMaster] getName]]
    }
  }
  return 0
}

# cells, counted as the floorplan check counts them
set cells 0
set spares {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILL|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  if {[regexp {^spare_[0-9]+_[0-9]+_([a-z]+)} [$inst getName]] && ![string match TIE* [$master getName]]} {
    lappend spares $inst
  }
}

# flops on the clk chains, walked from scan_in past buffers and hold cells
set on_chain [dict create]
for {set index 0} {$index < 8} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  set nets [expr {$port eq "NULL" ? {} : [list [$port getNet]]}]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[[$pin getMTerm] getName] eq "SI" && ![dict exists $on_chain $inst]} {
        dict set on_chain $inst $index
        lappend nets [[$inst findITerm QN] getNet]
      }
    }
  }
}

# kinds, regions of a 3 x 3 grid over the core, and each spare's wiring
set core [$block getCoreArea]
set kinds [dict create]
set regions [dict create]
set untied {}
set driving {}
set touchable {}
set off_chain {}
set unenabled {}
set unclocked {}
set kept_flops {}
set flops 0
foreach inst $spares {
  regexp {^spare_[0-9]+_[0-9]+_([a-z]+)} [$inst getName] -> kind
  set master [[$inst getMaster] getName]
  dict lappend kinds $kind $master
  set box [$inst getBBox]
  set column [expr {min(2, 3 * (([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / [$core dx])}]
  set row [expr {min(2, 3 * (([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / [$core dy])}]
  dict incr regions "$column $row"
  set name [$inst getName]

  if {[string match SDFH* $master]} {
    incr flops
    if {![from_tie [[$inst findITerm D] getNet]]} {
      lappend untied $name
    }
    if {![from_port [[$inst findITerm SE] getNet] scan_en]} {
      lappend unenabled $name
    }
    if {![from_port [[$inst findITerm CLK] getNet] clk]} {
      lappend unclocked $name
    }
    if {![dict exists $on_chain $inst]} {
      lappend off_chain $name
    }
    if {[$inst isDoNotTouch]} {
      lappend kept_flops $name
    }
    continue
  }

  set tie NULL
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {[$pin isInputSignal]} {
      if {![from_tie $net]} {
        lappend untied "$name/[[$pin getMTerm] getName]"
      } elseif {[$net isDoNotTouch]} {
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal]} {
            set tie [$driver getInst]
          }
        }
      } else {
        lappend touchable "[$net getName]"
      }
    }
    if {[$pin isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
      lappend driving $name
    }
  }
  if {![$inst isDoNotTouch] || ($tie ne "NULL" && ![$tie isDoNotTouch])} {
    lappend touchable $name
  }
}
set gates [expr {[llength $spares] - $flops}]

puts ".. list-table:: Spare cells by kind"
puts "   :header-rows: 1"
puts ""
puts "   * - Kind"
puts "     - Masters"
puts "     - Count"
foreach kind [lsort [dict keys $kinds]] {
  set masters [dict get $kinds $kind]
  puts "   * - $kind"
  puts "     - [join [lsort -unique $masters] {, }]"
  puts "     - [llength $masters]"
}
puts ""
puts ".. list-table:: Spare cells by region of the core (row 0 south, column 0 west)"
puts "   :header-rows: 1"
puts ""
puts "   * - Row"
puts "     - Column 0"
puts "     - Column 1"
puts "     - Column 2"
for {set row 2} {$row >= 0} {incr row -1} {
  puts "   * - $row"
  for {set column 0} {$column < 3} {incr column} {
    puts "     - [expr {[dict exists $regions "$column $row"] ? [dict get $regions "$column $row"] : 0}]"
  }
}
puts ""

# at least 0.8% of the cells, and a spare in every region
set floor 0.008
check [expr {[llength $spares] >= $floor * $cells && [llength $spares] > 0}] \
  [format "%d spares (%d gates, %d flops) for %d cells, %.2f%% (at least %.1f%%)" \
    [llength $spares] $gates $flops $cells [expr {100.0 * [llength $spares] / max($cells, 1)}] [expr {100 * $floor}]]
check [expr {[dict size $regions] == 9}] "spares in [dict size $regions] of 9 regions of the core"
check [expr {[llength $untied] == 0}] "every spare gate input and spare flop D tied[first $untied]"
check [expr {[llength $driving] == 0}] "every spare gate output open[first $driving]"
check [expr {[llength $touchable] == 0}] "every spare gate, tie cell and tie net dont_touch[first $touchable]"
check [expr {$flops > 0 && [llength $kept_flops] == 0}] "spare flops free of dont_touch[first $kept_flops]"
check [expr {$flops > 0 && [llength $unenabled] == 0}] "spare flops enabled by scan_en[first $unenabled]"
check [expr {$flops > 0 && [llength $unclocked] == 0}] "spare flops clocked from clk[first $unclocked]"
check [expr {$flops > 0 && [llength $off_chain] == 0}] "spare flops on the clk chains[first $off_chain]"

puts "$failures failed"
if {$failures} {
  exit 1
}
