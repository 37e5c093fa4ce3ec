# dardanelle_gbt, functional mode; times in ps, loads in fF
# Paths count from the project's root, where the flow and sign-off run.

# clocks
create_clock -name clk -period 937.5 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# test control
set scan_en_free [expr {[info exists ::env(SCAN_EN_FREE)] && $::env(SCAN_EN_FREE)}]
if {!$scan_en_free} {
  # Functional operation holds scan_en low: flops load D and the clock gates follow their enables.
  set_case_analysis 0 [get_ports scan_en]
}

source constraints/common.tcl

# scan ports
if {$scan_en_free} {
  # The flow leaves scan_en free to repair hold into the scan inputs as well, and gives the
  # chain ends a zero budget for that; shift mode holds them to the real one.
  set scan_core [lmap chain {0 1 2 3 4 5 6 7} {format {scan_in[%d]} $chain}]
  set_input_delay {*}$core_clock 0 [get_ports [concat scan_en $scan_core]]
  set_input_delay {*}$ring_clock 0 [get_ports {scan_in[8]}]
  set_output_delay {*}$core_clock 0 [get_ports [string map {scan_in scan_out} $scan_core]]
  set_output_delay {*}$ring_clock 0 [get_ports {scan_out[8]}]
  # Both sign-off modes hold scan_en constant, so hold from the port itself is never
  # signed off, and repairing it would put delay cells on every scan enable pin.
  set_false_path -hold -from [get_ports scan_en]
} else {
  # With scan_en low the scan ports carry nothing that the chip reads, so, like the
  # asynchronous pins, they are only bounded to one core period here; shift mode holds
  # them to their budgets.
  set_max_delay -ignore_clock_latency 937.5 -from [get_ports {scan_in[*]}]
  # No hold relation binds a scan input while scan_en is low.
  set_false_path -hold -from [get_ports {scan_in[*]}]
  # scan_out shows the last flop of each chain, which nothing samples in functional operation.
  set_max_delay -ignore_clock_latency 937.5 -to [get_ports {scan_out[*]}]
  # No hold relation binds a scan output in functional operation either.
  set_false_path -hold -to [get_ports {scan_out[*]}]
}
