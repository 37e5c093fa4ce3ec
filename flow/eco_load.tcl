# The common start of every ECO session on the routed database: the libraries of one
# corner (ECO_CORNER), the database ECO_INPUT, the parasitics of flow/eco_extract.tcl and
# the constraints of one sign-off mode (ECO_MODE) against the built tree.
source $::env(SCRIPTS_DIR)/util.tcl

# The kit's clock gates carry a 'when' on their clock arc that OpenSTA reads as a stop
# while SE is held at 1, which leaves every gated register untimed in shift mode;
# sign-off times them. The SEQ libraries are read from run-time copies without it.
set copies $::env(RESULTS_DIR)/eco_liberty
file mkdir $copies
set libraries {}
foreach library $::env([string toupper $::env(CORNERS)]_LIB_FILES) {
  if {[string match *_SEQ_* [file tail $library]]} {
    set source [open $library]
    set text [read $source]
    close $source
    set library $copies/[file tail $library]
    set copy [open $library w]
    puts -nonewline $copy [regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$\n} $text {}]
    close $copy
  }
  lappend libraries $library
}
set ::env([string toupper $::env(CORNERS)]_LIB_FILES) $libraries
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
set block [ord::get_db_block]
set mode $::env(ECO_MODE)
set corner $::env(ECO_CORNER)
set step $::env(ECO_STEP)

# parasitics from flow/eco_extract.tcl (ECO_SPEF, by default those of the route)
read_spef [file join $::env(RESULTS_DIR) [expr {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne "" ?
                                             $::env(ECO_SPEF) : "5_4_eco.spef"}]]

# The mode's constraints against the built tree, as sign-off reads them. They come after
# the parasitics, since the port budgets' reference register is chosen when they are read.
set ::clock_tree_built 1
unset -nocomplain ::env(SCAN_EN_FREE)
read_sdc [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]/$mode.sdc
set_propagated_clock [all_clocks]

proc slacks {label} {
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  utl::info FLW 951 [format "%s %s %s, %s: setup %.1f ps, hold %.1f ps" $::mode $::corner $::step $label \
    $setup $hold]
  return [list $setup $hold]
}

proc read_list {file} {
  set names [dict create]
  set channel [open $file]
  foreach name [split [read $channel] \n] {
    if {$name ne ""} {
      dict set names $name 1
    }
  }
  close $channel
  return $names
}

proc write_list {file names} {
  set channel [open $file w]
  puts $channel [join $names \n]
  close $channel
}

# The next flavour towards the slow end (R) or the fast end (SL), or "".
proc flavour {master direction} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem vt]} {
    return ""
  }
  set order {SL L R}
  set index [expr {[lsearch $order $vt] + ($direction eq "slower" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set name $stem[lindex $order $index]
  return [expr {[llength [get_lib_cells -quiet */$name]] ? $name : ""}]
}
