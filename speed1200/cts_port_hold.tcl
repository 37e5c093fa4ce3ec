# Hold cells on the budgeted input ports' paths, re-chosen for setup at SS. Repair puts
# one RVT delay cell (HB4xp67, 55 ps at FF and 137 ps at SS) wherever hold is short, and
# at the ingress ports that cell alone took the setup slack from +117 to -20 ps. Each such
# cell becomes the first of these that still meets hold at FF with the flow's margin:
# buffers and delay cells of lower threshold voltage, whose delay grows less from FF to
# SS (HB4xp67 in SLVT: 38 ps at FF, 77 ps at SS).
set candidates {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_SL HB1xp67_ASAP7_75t_L
  HB2xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_L}
set margin [expr {$::env(HOLD_SLACK_MARGIN)}]

# the repair's cells were legalized and made again since the last estimate
estimate_parasitics -placement
set block [ord::get_db_block]

# hold cells reached from each port through buffers and other hold cells
set found {}
foreach port [concat [get_ports {rec_tdata[*] rec_tvalid rec_tlast}] [get_ports {hin_tdata[*] hin_tvalid hin_tlast hout_tready}]] {
  set nets [list [[sta::sta_to_db_port $port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {![$pin isInputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        lappend found [$inst getName]
      }
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
}
set found [lsort -unique $found]

set swapped 0
foreach name $found {
  set inst [$block findInst $name]
  set original [[$inst getMaster] getName]
  foreach master [concat $candidates [list $original]] {
    if {$master eq $original} {
      replace_cell $name $original
      break
    }
    replace_cell $name $master
    set hold [get_property [get_pins $name/Y] slack_min]
    if {$hold >= $margin} {
      incr swapped
      utl::info FLW 988 [format "%s: %s for %s, hold %.1f ps." $name $master $original $hold]
      break
    }
  }
}
utl::info FLW 989 "Port input hold cells: $swapped of [llength $found] re-chosen."
detailed_placement
