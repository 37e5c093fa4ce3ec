# The routed block at one corner in one mode with its extracted parasitics, timed as
# sign-off times it; sourced from the project's root by the timing-view scripts.
# VIEWS_DB, VIEWS_SPEF, VIEWS_CORNER (SS, TT or FF), VIEWS_MODE (func or shift),
# VIEWS_LIBERTY (run-time copies of the SEQ libraries)
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
if {$corner ni {SS TT FF} || $mode ni {func shift}} {
  error "corner $corner or mode $mode unknown"
}

# libraries of one corner
# The SEQ libraries are run-time copies in which the clock gates pass the clock whatever
# ENA and SE hold. The kit's arc carries a 'when' that OpenSTA reads as a stop with SE tied
# to 1, which would leave every gated register untimed in shift mode.
source $platform/liberty_suppressions.tcl
foreach flavour {LVT RVT SLVT} {
  foreach library [list AO_${flavour}_${corner}_nldm_211120.lib.gz INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
                     OA_${flavour}_${corner}_nldm_211120.lib.gz SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$library
  }
  read_liberty $::env(VIEWS_LIBERTY)/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib

# Stop if another corner's cells are loaded too: with several corners in one session the
# fast view was given the slow clock-to-output, which hides hold at the top.
foreach library [get_libs *] {
  if {[regexp {_(SS|TT|FF)_} [get_name $library] -> other] && $other ne $corner} {
    error "[get_name $library] is loaded in the $corner session"
  }
}

read_db $::env(VIEWS_DB)

# parasitics
# They are read before the SDC, whose port budgets time the clock tree, and again after
# it: the timer keeps each net's reduced model from the first timing, which the SDC's
# set_load would not reach.
read_spef $::env(VIEWS_SPEF)

# constraints of the mode, against the built tree
# The views are timed without the ports' driving cell: write_timing_model would count the
# clock port's driver into every arc. The cell named is kept for the top-level SDC.
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
set views_driving_cell {}
foreach command {::set_driving_cell ::sta::set_driving_cell} {
  rename $command ${command}_views_held
  proc $command {args} {
    lappend ::views_driving_cell [lmap word $args {expr {[string match _*_p_* $word] ? "ports" : $word}}]
  }
}
# Sourced rather than read_sdc, so that each command keeps its file and line.
uplevel #0 [list source [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]/$mode.sdc]
foreach command {::set_driving_cell ::sta::set_driving_cell} {
  rename $command {}
  rename ${command}_views_held $command
}
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $::env(VIEWS_SPEF)
