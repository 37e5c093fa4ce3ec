# Before global routing: the clock tree on M5 to M7
# The tree stage estimates clock wires on M5. Left free, the router put half of them on
# M2 and M3, at twice the resistance, and the long branches of the ungated tree then
# scaled differently from the gated trees across corners.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-M7

# The stage's two repairs add cells in an order of their own (flow/canonical.tcl). The
# flow legalizes the cells of each repair right after it, and they are made again in
# order of place there.
source [file join [file dirname [info script]] canonical.tcl]
if {[llength [info procs canonical_repair_design_helper]] == 0} {
  rename repair_design_helper canonical_repair_design_helper
  proc repair_design_helper {} {
    canonical_begin
    canonical_repair_design_helper
  }
  rename repair_timing_helper canonical_repair_timing_helper
  proc repair_timing_helper {args} {
    canonical_begin
    canonical_repair_timing_helper {*}$args
  }
  rename detailed_placement canonical_detailed_placement
  proc detailed_placement {args} {
    canonical_detailed_placement {*}$args
    canonical_end "global route stage repair"
  }
}
