# After global placement: the channel density caps go, and the scan chains are stitched

# Legalization and the tree builder would read a capped channel as fully blocked.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

source [file join [file dirname [info script]] scan_stitch.tcl]
