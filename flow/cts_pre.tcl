# Before the clock tree: clock wires on M5, and the SRAM clock pins off the tree

# The platform estimates clock wires at 51 ohm/um; the tree is routed on M5 at 19.
set_wire_rc -clock -layer M5

# The tree builder would give the SRAMs a macro tree of their own, clocked well before
# the flops, and hold repair would then buffer every SRAM input. Their clock pins come
# off the tree here and are hung on the register tree in cts_post.tcl.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    lappend ::macro_clock_pins [list [$inst getName] [[$pin getMTerm] getName] [$net getName]]
    $pin disconnect
  }
}
utl::info FLW 931 "Took [llength $::macro_clock_pins] SRAM clock pins off the tree."
