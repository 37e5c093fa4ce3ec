# The placed design under one mode's constraints (CHECK_MODE func, shift or flow, the
# flow's own variant of func): every name in the SDC must match and every endpoint be
# constrained. CHECK_SDC may name another file. The flow mode also reports the timing.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)

set mode $::env(CHECK_MODE)
set ::env(SCAN_EN_FREE) [expr {$mode eq "flow"}]
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
set sdc $sdc_dir/[dict get {func func.sdc flow func.sdc shift shift.sdc} $mode]
if {[info exists ::env(CHECK_SDC)]} {
  set sdc $::env(CHECK_SDC)
}
set failed 0
set channel [open $sdc]
set scan_en_setup_false [regexp -line {^\s*set_false_path -setup -from \[get_ports scan_en\]} [read $channel]]
close $channel

# Runs a command and returns what it printed, warnings included.
proc captured {command} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$code} {
    append text "\n\[ERROR\] $message"
  }
  return $text
}

set sdc_log [captured {read_sdc $sdc}]
puts $sdc_log
if {[regexp {\[(WARNING|ERROR)} $sdc_log]} {
  puts "FAIL: $sdc ($mode) gives warnings or errors, such as a name that matches nothing"
  set failed 1
}

# In shift mode OpenSTA passes no edge through a clock gate whose SE is held at 1 and
# disables every D check, so its unconstrained endpoints say nothing; sign-off times that
# mode itself. The other modes must be complete.
set checks {-multiple_clock -no_clock -loops -generated_clocks -no_input_delay}
if {$mode ne "shift"} {
  lappend checks -unconstrained_endpoints
}
# Sign-off's functional mode holds scan_en low, so the scan ports and the scan inputs of
# the flops go untimed there (shift mode times them); they may appear, nothing else may.
set setup_log [captured [list check_setup -verbose {*}$checks]]
puts $setup_log
set findings {}
foreach line [split $setup_log \n] {
  set item [string trim $line]
  if {$item eq "" || [string match Warning:* $item]} {
    continue
  }
  if {$mode eq "func" && [regexp {^scan_(en|in\[[0-9]+\]|out\[[0-9]+\])$|/SI$} $item]} {
    continue
  }
  # The speed grade's flow mode declares setup from scan_en false (shift mode times it),
  # which leaves the scan enable pins without a setup check there.
  if {$mode eq "flow" && $scan_en_setup_false && [regexp {/SE$} $item]} {
    continue
  }
  lappend findings $item
}
if {[llength $findings] > 0} {
  puts "FAIL: check_setup in $mode finds unconstrained endpoints, inputs without a delay or clocking faults: [lrange $findings 0 9]"
  set failed 1
}

if {$mode eq "flow"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  report_tns
  report_wns
  report_worst_slack -min
  report_checks -path_delay max -group_path_count 10 -format end
  report_checks -path_delay max -fields {slew cap fanout} -digits 1
}

if {$failed} {
  exit 1
}
puts "PASS: $sdc in $mode"
