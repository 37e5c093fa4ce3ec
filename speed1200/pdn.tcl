# Power grid of speed grade 1200: release 1.0's grid, with M8 twice as dense and more M9
# over the lane strip. Every 1.0 strap stays where it is, so the same bumps land on M9.
source [file join [file dirname [info script]] .. flow pdn.tcl]

# M8: a second pair between each two of 1.0's, halfway along its 14.4 um pitch
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 14.4 -offset [expr {3.0 + 7.2}]

# M9 over the lane strip: one more strap in the 6 um gap after each of 1.0's pairs.
# The gaps over the two lane columns take VDD, which puts them under the columns' VDD
# bumps, and the three over the lane channel take VSS.
set gap_start [expr {$lane_strip_start + 7.0}]
foreach gap [list 0 [expr {$lane_pairs - 1}]] {
  add_pdn_stripe -grid core -layer M9 -nets VDD -width 1.6 -pitch 10.8 \
    -offset [expr {$gap_start + $gap * 10.8}] -number_of_straps 1
}
add_pdn_stripe -grid core -layer M9 -nets VSS -width 1.6 -pitch 10.8 \
  -offset [expr {$gap_start + 10.8}] -number_of_straps [expr {$lane_pairs - 2}]
