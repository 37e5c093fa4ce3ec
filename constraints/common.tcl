# Shared by both modes, after their clocks and case analysis; times in ps, loads in fF

# uncertainty
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so their delays carry twice the cells' derate.
foreach macro {fakeregfile_128x64 fakeram7_256x256} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# Port budgets count from the mean clock arrival at the registers: '-clock' alone before
# the tree, with a reference pin once ::clock_tree_built is set.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# sample ingress, clk
set rec_inputs [get_ports {rec_tdata[*] rec_tvalid rec_tlast}]
set_input_delay {*}$core_clock -max 610 $rec_inputs
set_input_delay {*}$core_clock -min 0 $rec_inputs
set_output_delay {*}$core_clock -max 610 [get_ports rec_tready]
set_output_delay {*}$core_clock -min 0 [get_ports rec_tready]

# histogram ports, clk
set hist_inputs [get_ports {hin_tdata[*] hin_tvalid hin_tlast hout_tready}]
set hist_outputs [get_ports {hout_tdata[*] hout_tuser[*] hout_tvalid hout_tlast hin_tready}]
set_input_delay {*}$core_clock -max 420 $hist_inputs
set_input_delay {*}$core_clock -min 0 $hist_inputs
set_output_delay {*}$core_clock -max 420 $hist_outputs
set_output_delay {*}$core_clock -min 0 $hist_outputs

# register ring, ring_clk
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
set_input_delay {*}$ring_clock -max 4000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 4000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# resets
# A zero input delay only ties each reset pin to the clock of its synchronizer, so that the
# first stages count as constrained; the bound below replaces the clock's.
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$ring_clock 0 [get_ports ring_rst_n]
# rst_n and ring_rst_n are asynchronous at the pins and feed only their reset synchronizers,
# so the wire to the first stage is bounded to one core period, clock latency aside.
set_max_delay -ignore_clock_latency 937.5 -from [get_ports {rst_n ring_rst_n}]
# The first synchronizer stage may go metastable on a reset edge, so it has no hold check.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# clock-domain crossings
# Levels from clk to ring_clk are synchronized on the ring side, so the wire is bounded
# to one core period, clock latency aside, in place of a period of the unrelated clock.
set_max_delay -ignore_clock_latency 937.5 -from [get_clocks clk] -to [get_clocks ring_clk]
# Levels and held words from ring_clk to clk are synchronized or qualified on the core
# side, with the same bound.
set_max_delay -ignore_clock_latency 937.5 -from [get_clocks ring_clk] -to [get_clocks clk]
# A synchronized crossing has no hold relation between the unrelated clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# The same holds from ring_clk to clk.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
