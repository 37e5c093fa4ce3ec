# Extraction of the routed database for the ECO sessions, with the kit's rules and the
# platform's via resistances, which the rules file leaves out. It runs in a session of
# its own and writes only the SPEF (ECO_SPEF, by default 5_4_eco.spef): the extractor leaves
# its segments in the database.
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
set rc [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc] \n] {
  if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohms]} {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$kohms * 1000.0}]
  }
}
close $rc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/[expr {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne "" ? $::env(ECO_SPEF) : "5_4_eco.spef"}]
