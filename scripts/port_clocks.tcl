# Clock arrival at the registers and at the port registers after the tree, and hold buffers
# PORT_CLOCKS_DB=DB.odb [PORT_CLOCKS_SPEF=FILE] openroad -exit -no_splash -no_init scripts/port_clocks.tcl
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set spef [expr {[info exists ::env(PORT_CLOCKS_SPEF)] ? $::env(PORT_CLOCKS_SPEF) : ""}]

# slow corner, as flow/config.mk lists it
source $platform/liberty_suppressions.tcl
foreach flavour {LVT RVT SLVT} {
  foreach library [list AO_${flavour}_SS_nldm_211120.lib.gz INVBUF_${flavour}_SS_nldm_220122.lib.gz \
                     OA_${flavour}_SS_nldm_211120.lib.gz SEQ_${flavour}_SS_nldm_220123.lib \
                     SIMPLE_${flavour}_SS_nldm_211120.lib.gz] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$library
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
read_db $::env(PORT_CLOCKS_DB)

# A SPEF is read ahead of the constraints, as sign-off reads it, since the port budgets'
# reference register is chosen when they are read. Without one the wires are estimated
# from placement, with the clock on M5 as the tree stage estimates it, which needs the
# clocks first.
if {$spef ne ""} {
  read_spef $spef
  set parasitics "from $spef"
}

# functional constraints, port budgets against the built tree
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]/func.sdc
set_propagated_clock [all_clocks]

if {$spef eq ""} {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# registers, macros aside
set macros {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      lappend macros [$master getName]
    }
  }
}
proc flop_clock_pins {pins} {
  global macros
  set found {}
  foreach pin $pins {
    if {[[[$pin instance] cell] name] ni $macros} {
      lappend found $pin
    }
  }
  return $found
}

# The arrival of a register is midway between its early and late rising edge, in ps.
proc arrival {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

# Port registers take an interface input at D through logic alone, or drive an interface output.
set inputs [get_ports -filter "direction == input" {rec_* hin_* hout_tready ring_in_*}]
set outputs [get_ports -filter "direction == output" {rec_* hin_* hout_* ring_out_*}]
set port_cells [dict create]
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  if {![$pin is_top_level_port]} {
    dict set port_cells [get_full_name [$pin instance]] 1
  }
}
foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
  if {![$pin is_top_level_port]} {
    dict set port_cells [get_full_name [$pin instance]] 1
  }
}

# table, in ps
set failed 0
set worst_lines {}
puts "parasitics $parasitics, slow corner, times in ps"
puts [format "%-10s %9s %8s %8s %8s %8s %9s %9s %9s %8s  %s" clock registers min mean max skew \
        "port regs" "port skew" "from mean" limit result]
foreach clock [lmap item [all_clocks] {get_name $item}] {
  set period [get_property [get_clocks $clock] period]
  set limit [expr {max(0.05 * $period, 30.0)}]
  set pins [flop_clock_pins [all_registers -clock $clock -edge_triggered -clock_pins]]
  set arrivals [lmap pin $pins {arrival $pin}]
  set port_arrivals {}
  foreach pin $pins arrival $arrivals {
    if {[dict exists $port_cells [get_full_name [$pin instance]]]} {
      lappend port_arrivals [list $arrival [get_full_name $pin]]
    }
  }
  if {![llength $arrivals] || ![llength $port_arrivals]} {
    puts [format "%-10s %9d  no registers or no port registers" $clock [llength $arrivals]]
    set failed 1
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set port_arrivals [lsort -real -index 0 $port_arrivals]
  lassign [lindex $port_arrivals 0] earliest earliest_pin
  lassign [lindex $port_arrivals end] latest latest_pin
  set off [expr {max($latest - $mean, $mean - $earliest)}]
  set worst [expr {$latest - $mean > $mean - $earliest ? $latest_pin : $earliest_pin}]
  set result [expr {$off <= $limit ? "pass" : "FAIL"}]
  if {$off > $limit} {
    set failed 1
  }
  set first [tcl::mathfunc::min {*}$arrivals]
  set last [tcl::mathfunc::max {*}$arrivals]
  puts [format "%-10s %9d %8.1f %8.1f %8.1f %8.1f %9d %9.1f %9.1f %8.1f  %s" $clock [llength $arrivals] \
          $first $mean $last [expr {$last - $first}] [llength $port_arrivals] [expr {$latest - $earliest}] \
          $off $limit $result]
  lappend worst_lines "$clock: port registers from [format %.1f $earliest] to [format %.1f $latest] ps, farthest from the mean $worst"
}
foreach line $worst_lines {
  puts $line
}

# Hold buffers: repair_timing names every buffer or delay cell that it inserts for hold
# hold<number>, and nothing else in the flow uses that name. Delay cells (HB*) under any
# other name are counted apart, since only a repair or an ECO would add them.
set hold_buffers [dict create]
set delay_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {(^|/)hold[0-9]+$} [string map {\\ {}} [$inst getName]]]} {
    dict incr hold_buffers $master
  } elseif {[string match HB* $master]} {
    incr delay_cells
  }
}
set count [tcl::mathop::+ 0 {*}[dict values $hold_buffers]]
puts "hold buffers: $count named hold*, [join [lmap {master number} $hold_buffers {list $master $number}] {, }]; $delay_cells other delay cells (HB*)"

puts "port_clocks: [expr {$failed ? "FAIL" : "pass"}]"
exit $failed
