# Scan chains traced from the ports, and the netlist for the shift simulation
# SCAN_INPUT=DB.odb|NETLIST.v SCAN_DIR=DIR openroad -exit -no_splash -no_init scripts/scan_chains.tcl
set input $::env(SCAN_INPUT)
set out_dir $::env(SCAN_DIR)
file mkdir $out_dir

# design
if {[string match *.odb $input]} {
  read_db $input
} else {
  set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeregfile_128x64.lef
  read_lef $platform/lef/fakeram7_256x256.lef
  read_verilog $input
  link_design dardanelle_gbt
}
set block [ord::get_db_block]

proc repeater {cell} {
  set master [[$cell getMaster] getName]
  if {[regexp {^(BUF|HB)} $master]} {
    return buffer
  }
  if {[regexp {^(INV|CKINV)} $master]} {
    return inverter
  }
  return ""
}

proc is_scan_flop {cell} {
  return [string match SDF* [[$cell getMaster] getName]]
}

proc pin_net {cell name} {
  set pin [$cell findITerm $name]
  return [expr {$pin eq "NULL" ? "NULL" : [$pin getNet]}]
}

proc output_net {cell} {
  foreach pin [$cell getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getNet]
    }
  }
  return NULL
}

proc input_net {cell} {
  foreach pin [$cell getITerms] {
    if {[$pin isInputSignal]} {
      return [$pin getNet]
    }
  }
  return NULL
}

proc driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return NULL
}

# Everything that a net reaches through buffers and inverters: {kind object inversions},
# where kind is si (a scan flop's scan input), port (a scan output) or load (any other pin).
proc reach {net} {
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inversions
    if {$net eq "NULL"} {
      continue
    }
    foreach port [$net getBTerms] {
      if {[string match scan_out* [$port getName]]} {
        lappend found [list port [$port getName] $inversions]
      }
    }
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set cell [$pin getInst]
      set kind [repeater $cell]
      if {$kind ne ""} {
        lappend queue [list [output_net $cell] [expr {$inversions + ($kind eq "inverter")}]]
      } elseif {[is_scan_flop $cell] && [[$pin getMTerm] getName] eq "SI"} {
        lappend found [list si $cell $inversions]
      } else {
        lappend found [list load $pin $inversions]
      }
    }
  }
  return $found
}

# The port behind a clock pin, through buffers, inverters and clock gates
set clock_cache [dict create]
proc clock_of {cell} {
  global clock_cache
  set net [pin_net $cell CLK]
  if {$net ne "NULL" && [dict exists $clock_cache $net]} {
    return [dict get $clock_cache $net]
  }
  set start $net
  set inverted 0
  set clock "none"
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      set clock [[lindex [$net getBTerms] 0] getName]
      break
    }
    set source [driver $net]
    if {$source eq "NULL"} {
      break
    }
    set kind [repeater $source]
    if {$kind eq "inverter"} {
      set inverted [expr {!$inverted}]
    }
    if {$kind ne ""} {
      set net [input_net $source]
    } elseif {[string match ICG* [[$source getMaster] getName]]} {
      set net [pin_net $source CLK]
    } else {
      set clock [$source getName]
      break
    }
  }
  if {$inverted} {
    append clock "(falling)"
  }
  dict set clock_cache $start $clock
  return $clock
}

# A synchronizer is a gbt_sync or gbt_reset_sync instance, an instance named *sync*, or,
# in a flat netlist, a flop whose D comes straight from a flop of another clock.
proc in_synchronizer {flop} {
  set module [$flop getModule]
  if {$module ne "NULL" && [regexp {^gbt_(reset_)?sync\M} [$module getName]]} {
    return 1
  }
  set path [file dirname [string map {\\ {}} [$flop getName]]]
  if {[string match -nocase *sync* $path]} {
    return 1
  }
  set net [pin_net $flop D]
  while {$net ne "NULL"} {
    set source [driver $net]
    if {$source eq "NULL"} {
      return 0
    }
    if {[repeater $source] eq ""} {
      break
    }
    set net [input_net $source]
  }
  return [expr {$net ne "NULL" && [is_scan_flop $source] && [clock_of $source] ne [clock_of $flop]}]
}

# A first stage feeds nothing but the D pins of flops beside it in its synchronizer.
proc first_stage {flop} {
  if {![in_synchronizer $flop]} {
    return 0
  }
  set parent [file dirname [string map {\\ {}} [$flop getName]]]
  set loads 0
  foreach item [reach [pin_net $flop QN]] {
    lassign $item kind pin
    if {$kind ne "load"} {
      continue
    }
    set cell [$pin getInst]
    if {[[$pin getMTerm] getName] ne "D" || ![is_scan_flop $cell]
        || [file dirname [string map {\\ {}} [$cell getName]]] ne $parent} {
      return 0
    }
    incr loads
  }
  return [expr {$loads > 0}]
}

set problems 0
proc problem {text} {
  global problems
  puts "trace: $text"
  incr problems
}

# chains, from scan_in[i] to scan_out[i]
set chain_ports {}
foreach port [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$port getName] -> index]} {
    lappend chain_ports $index
  }
}
if {![llength $chain_ports]} {
  problem "no scan_in ports"
}

set on_chain [dict create]
set table {}
foreach index [lsort -integer $chain_ports] {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  set inversions 0
  set end ""
  while {$end eq ""} {
    set next [lsearch -all -inline -regexp [reach $net] {^(si|port) }]
    if {[llength $next] != 1} {
      set after [expr {[llength $flops] ? [[lindex $flops end] getName] : "scan_in\[$index\]"}]
      problem "chain $index is broken after $after, which reaches [llength $next] scan inputs or outputs"
      set end broken
      break
    }
    lassign [lindex $next 0] kind target path_inversions
    incr inversions $path_inversions
    if {$kind eq "port"} {
      set end $target
      break
    }
    if {[dict exists $on_chain $target]} {
      problem "chain $index reaches [$target getName] a second time"
      set end broken
      break
    }
    dict set on_chain $target $index
    lappend flops $target
    incr inversions
    set net [pin_net $target QN]
  }
  if {$end ne "broken" && $end ne "scan_out\[$index\]"} {
    problem "chain $index ends on $end"
  }

  set clocks [lsort -unique [lmap flop $flops {clock_of $flop}]]
  if {[llength $clocks] > 1} {
    problem "chain $index mixes the clocks [join $clocks {, }]"
  }
  if {[llength $flops] && [first_stage [lindex $flops end]]} {
    problem "chain $index ends on the synchronizer first stage [[lindex $flops end] getName]"
  }
  lappend table [list $index [llength $flops] [expr {$inversions % 2}] [join $clocks +]]
}

set scan_flops 0
set off_chain {}
foreach cell [$block getInsts] {
  if {[is_scan_flop $cell]} {
    incr scan_flops
    if {![dict exists $on_chain $cell]} {
      lappend off_chain [$cell getName]
    }
  }
}
if {[llength $off_chain]} {
  problem "[llength $off_chain] scan flops are on no chain: [join [lrange $off_chain 0 4] {, }][expr {[llength $off_chain] > 5 ? ", ..." : ""}]"
}
puts "trace: [llength $table] chains hold [dict size $on_chain] of $scan_flops scan flops"

set file [open $out_dir/chains.txt w]
foreach row $table {
  puts $file [join $row " "]
}
close $file

# netlist for simulation, without the physical-only cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out_dir/dardanelle_gbt.v

exit [expr {$problems > 0}]
