# FF hold paths of the ingress ports, one report each, for speed1200/ingress_hold.py
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(INGRESS_DB)

# Wires are estimated ahead of the constraints, as sign-off reads its SPEF first, since
# the port budgets take their reference register when the constraints are read. The
# clocks come first so that their nets are estimated as clock wires.
source $::env(PLATFORM_DIR)/setRC.tcl
create_clock -name clk -period 833.3 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
set ::env(SCAN_EN_FREE) 0
read_sdc $::env(SDC_DIR)/func.sdc
set_propagated_clock [all_clocks]

foreach name [array names ::clock_arrival::chosen clk,*] {
  puts "reference [lindex [split $name ,] 1]"
}
set ports [get_ports {rec_tdata[*] rec_tvalid rec_tlast}]
foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $ports] {
  if {![llength [find_timing_paths -from $port -path_delay min -corner fast]]} {
    continue
  }
  puts "=== [get_full_name $port]"
  report_checks -from $port -path_delay min -corner fast -format full_clock_expanded -digits 2
  puts "=== setup [get_full_name $port]"
  report_checks -from $port -path_delay max -corner slow -format end -digits 2
}
puts "ingress_hold: done"
