# Stuck-at fault sites that the scan chains cannot reach, in the database FAULTS_DB:
# openroad -exit -no_splash scripts/scan_faults.tcl, with FAULTS_DB set.
#
# The fault list is the uncollapsed pin list: two faults (stuck-at 0 and 1) on every
# signal pin of every logic cell, SRAM and port. Physical-only cells (tap, filler,
# decap) have none. The sites lost to scan are those on the pins of the flip-flops that
# are not scan flip-flops (the reset synchronizer stages), and on the pins of the cells
# that drive only them (the tie cell at a first stage's D). Their outputs stay
# controllable from rst_n and ring_rst_n and observable through the flops they reset,
# so the faults beyond them are not counted as lost. The count is an upper bound of the
# coverage that scan loses to these flops, not a fault coverage: no ATPG has been run.
# The script fails when the database has no such flop, or a flip-flop of a kind it does
# not know.
read_db $::env(FAULTS_DB)
set block [ord::get_db_block]

proc signal_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    lappend pins $iterm
  }
  return $pins
}

set total 0
set flops {}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  incr total [expr {2 * [llength [signal_pins $inst]]}]
  if {[regexp {^SDF} $master]} {
    incr scan_flops
  } elseif {[regexp {^DFFASRHQN} $master]} {
    lappend flops $inst
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    puts "scan_faults: FAIL, flip-flop or latch of an unknown kind: [$inst getName] ($master)"
    exit 1
  }
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    incr total 2
  }
}
if {[llength $flops] == 0} {
  puts "scan_faults: FAIL, no reset synchronizer flop in $::env(FAULTS_DB)"
  exit 1
}

# the flops' own pins, and the pins of cells whose every load is such a flop
set lost 0
set names {}
foreach inst $flops {
  incr lost [expr {2 * [llength [signal_pins $inst]]}]
  lappend names [$inst getName]
}
set drivers {}
foreach inst $flops {
  foreach iterm [signal_pins $inst] {
    if {![$iterm isInputSignal]} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal] && [lsearch -exact $flops [$other getInst]] < 0} {
        dict set drivers [[$other getInst] getName] [$other getInst]
      }
    }
  }
}
set only {}
dict for {name inst} $drivers {
  set all_synchronizer 1
  foreach iterm [signal_pins $inst] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isInputSignal] && [lsearch -exact $flops [$other getInst]] < 0} {
        set all_synchronizer 0
      }
    }
  }
  if {$all_synchronizer} {
    incr lost [expr {2 * [llength [signal_pins $inst]]}]
    lappend only "$name ([[$inst getMaster] getName])"
  }
}

puts "scan_faults: database $::env(FAULTS_DB)"
puts "scan_faults: scan flops $scan_flops, flops off the chains [llength $flops]"
foreach name [lsort $names] {
  puts "scan_faults:   off the chains: $name"
}
foreach name [lsort $only] {
  puts "scan_faults:   drives only those: $name"
}
puts [format "scan_faults: fault sites %d, on the flops off the chains and their own drivers %d (%.4f%%)" \
  $total $lost [expr {100.0 * $lost / $total}]]
