# dardanelle_gbt, scan shift mode; times in ps, loads in fF
# Paths count from the project's root, where the flow and sign-off run.

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# test control
# Shift mode holds scan_en high: every flop loads its scan input and the clock gates stay open.
set_case_analysis 1 [get_ports scan_en]

source constraints/common.tcl

# scan ports, chains 0 to 7 on clk and chain 8 on ring_clk
set scan_in_core [get_ports [lmap chain {0 1 2 3 4 5 6 7} {format {scan_in[%d]} $chain}]]
set scan_out_core [get_ports [lmap chain {0 1 2 3 4 5 6 7} {format {scan_out[%d]} $chain}]]
set_input_delay {*}$core_clock -max 4000 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
set_input_delay {*}$core_clock -max 4000 $scan_in_core
set_input_delay {*}$core_clock -min 0 $scan_in_core
set_input_delay {*}$ring_clock -max 4000 [get_ports {scan_in[8]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$core_clock -max 4000 $scan_out_core
set_output_delay {*}$core_clock -min 0 $scan_out_core
set_output_delay {*}$ring_clock -max 4000 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[8]}]
