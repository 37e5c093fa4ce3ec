# Parasitics of the final database for the views, extracted as sign-off extracts them
# (VIEWS_DB to VIEWS_SPEF_DIR/CORNER.spef)
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
read_db $::env(VIEWS_DB)

# via resistances
# The rules file carries none, and the platform's setRC.tcl leaves out V0 and V9. Every
# cut layer is set here in ohms, as sign-off takes them.
set tech [ord::get_db_tech]
foreach {via ohms} {V0 0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [$tech findLayer $via] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# The kit has one set of rules, so the three corners get the same parasitics.
file mkdir $::env(VIEWS_SPEF_DIR)
foreach corner {SS TT FF} {
  set spef $::env(VIEWS_SPEF_DIR)/$corner.spef
  file delete $spef
  write_spef $spef
  if {![file exists $spef] || [file size $spef] == 0} {
    error "no parasitics written to $spef"
  }
}
puts "extract: [llength [[ord::get_db_block] getNets]] nets, SPEF for SS, TT and FF in $::env(VIEWS_SPEF_DIR)"
