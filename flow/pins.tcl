# Pins by edge: each interface in bit order on its edge's layer tracks
source [file join [file dirname [info script]] floorplan.tcl]

proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Places the named pins on one edge, from start (um along the edge) upwards or rightwards,
# one pin every step tracks of the layer.
proc place_edge {edge layer names start step} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set die [$block getDieArea]
  if {$edge in {west east}} {
    set tracks [$grid getGridY]
    set fixed [expr {$edge eq "west" ? [$die xMin] : [$die xMax]}]
    set size {0.2 0.024}
  } else {
    set tracks [$grid getGridX]
    set fixed [expr {$edge eq "south" ? [$die yMin] : [$die yMax]}]
    set size {0.024 0.2}
  }
  set index 0
  while {[lindex $tracks $index] < $start * $dbu} {
    incr index
  }
  foreach name $names {
    if {$index >= [llength $tracks]} {
      utl::error FLW 901 "Pins from $name on do not fit on the $edge edge."
    }
    set along [expr {double([lindex $tracks $index]) / $dbu}]
    set across [expr {double($fixed) / $dbu}]
    if {$edge in {west east}} {
      set location [list $across $along]
    } else {
      set location [list $along $across]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index $step
  }
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] dx]) / $dbu}]
set die_height [expr {double([[$block getDieArea] dy]) / $dbu}]
set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set core_y [expr {double([[$block getCoreArea] yMin]) / $dbu}]

# sample ingress, west, centred on the lane banks
set ingress [concat [bus_bits rec_tdata 128] rec_tvalid rec_tlast rec_tready]
place_edge west M4 $ingress [expr {$die_height / 2 - 12.5}] 4

# histogram ports, east: hin in the south half near the parent banks, hout in the north
# half near the scanner
set hist_in [concat [bus_bits hin_tdata 256] hin_tvalid hin_tlast hin_tready]
set hist_out [concat [bus_bits hout_tdata 256] [bus_bits hout_tuser 2] hout_tvalid hout_tlast hout_tready]
place_edge east M4 $hist_in [expr {$core_y + 3.0}] 5
place_edge east M4 $hist_out [expr {$die_height / 2 + 2.0}] 5

# register ring, north middle: words come in on the left and leave on the right
set ring [concat [bus_bits ring_in_data 48] ring_in_valid ring_clk ring_rst_n ring_out_valid [bus_bits ring_out_data 48]]
place_edge north M5 $ring [expr {$die_width / 2 - 9.6}] 4

# clock, reset and scan, south, in the mouth of the parent channel
set parent_channel [expr {$core_x + ([lindex $parent_bank_x 0] + 33.25 + [lindex $parent_bank_x 1]) / 2}]
set south [concat [bus_bits scan_in 9] scan_en clk rst_n [bus_bits scan_out 9]]
place_edge south M5 $south [expr {$parent_channel - 4.0}] 8
