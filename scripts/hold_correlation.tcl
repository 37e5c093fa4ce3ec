# Hold slack at FF on every SRAM input, with wires estimated from placement or from a SPEF
# HOLD_DB=DB.odb HOLD_OUT=FILE [HOLD_SPEF=FILE] openroad -exit -no_splash -no_init scripts/hold_correlation.tcl
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7

# fast corner, as flow/config.mk lists it
source $platform/liberty_suppressions.tcl
foreach flavour {LVT RVT SLVT} {
  foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_FF_nldm_*.lib*] {
    read_liberty $library
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
read_db $::env(HOLD_DB)

# the flow's constraints: functional, scan_en free, port budgets against the built tree
set ::env(SCAN_EN_FREE) 1
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]/func.sdc
set_propagated_clock [all_clocks]

if {[info exists ::env(HOLD_SPEF)]} {
  read_spef $::env(HOLD_SPEF)
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set out [open $::env(HOLD_OUT) w]
set count 0
set tied 0
foreach macro {fakeregfile_128x64 fakeram7_256x256} {
  foreach cell [get_cells -hierarchical -filter "ref_name == $macro" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[llength [get_nets -quiet -of_objects $pin]] == 0 || [regexp {clk$} [get_name $pin]]} {
        continue
      }
      # tied pins, such as unused write-mask bits, have no hold path
      set slack [get_property $pin slack_min]
      if {![string is double -strict $slack] || abs($slack) > 1e6} {
        incr tied
        continue
      }
      puts $out "[get_full_name $pin] $slack"
      incr count
    }
  }
}
close $out
if {$count == 0} {
  puts "hold_correlation: FAIL, no SRAM input found"
  exit 1
}
puts "hold_correlation: $count SRAM inputs written to $::env(HOLD_OUT), $tied without a hold path"
