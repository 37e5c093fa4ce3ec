# Power grid: M1 and M2 rails, M5 and M6 straps over the core and the macros, and a mesh
# on M8 and M9 (joined through sparse M7 straps) that is finest over the lane strip.
source [file join [file dirname [info script]] floorplan.tcl]

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, fed from pins on the M9 mesh
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 14.4 -offset 3.0

# M9: a pair every 10.8 um over the lane strip (lane banks and their channel), every
# 21.6 um elsewhere. The lane banks (2 mW each) and their pipelines make the lane strip
# the densest power in the block.
set lane_strip_end [expr {[lindex $lane_column_x 1] + 8.36}]
set lane_pairs [expr {int(ceil(($lane_strip_end - [lindex $lane_column_x 0]) / 10.8))}]
set lane_strip_start [lindex $lane_column_x 0]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 \
  -offset $lane_strip_start -number_of_straps $lane_pairs
set rest_start [expr {$lane_strip_start + $lane_pairs * 10.8}]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset $rest_start

# Vias between the upper straps need a wider cut pitch than pdngen's default to meet
# the deck's V6 and V8 spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros: their VDD and VSS pins are M4 rails. The core grid stops at a macro grid, so
# each bank gets its own M5 straps across the rails, joined to the core's M6.
define_pdn_grid -name banks -voltage_domains CORE -macro -orient {R0 MY} \
  -cells {fakeregfile_128x64 fakeram7_256x256} -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
