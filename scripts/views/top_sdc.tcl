# Writes the SDC of one mode as the chip top reads it, from the notes of the SS and FF
# timing-view sessions (scripts/views/timing_model.tcl).
# tclsh scripts/views/top_sdc.tcl MODE SS_NOTES FF_NOTES OUTPUT SOURCE
set ::views_sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
lassign $argv mode slow_notes fast_notes output source

proc read_notes {file} {
  set notes {}
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    dict lappend notes [lindex $line 0] [lrange $line 1 end]
  }
  close $stream
  return $notes
}
set slow [read_notes $slow_notes]
set fast [read_notes $fast_notes]

# The two sessions must have made the same calls; only the reference registers may differ.
proc plain_calls {notes} {
  lmap call [dict get $notes call] {
    lassign $call command file line arguments
    list $command $file $line [lmap argument $arguments {expr {[lindex $argument 0] eq "pins" ? "pins" : $argument}}]
  }
}
if {[plain_calls $slow] ne [plain_calls $fast]} {
  error "the SS and FF sessions read different constraints for $mode"
}

# ports by bus
foreach port [dict get $slow port] {
  lassign $port name direction
  if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
    dict lappend buses $base $bit
  }
}
proc port_list {names} {
  global buses
  set found {}
  foreach name $names {
    if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
      dict lappend found $base $bit
    } else {
      dict set found $name {}
    }
  }
  set words {}
  dict for {base bits} $found {
    if {![llength $bits]} {
      lappend words $base
    } elseif {[lsort -integer $bits] eq [lsort -integer [dict get $buses $base]]} {
      lappend words "$base\[*\]"
    } else {
      foreach bit [lsort -integer $bits] { lappend words "$base\[$bit\]" }
    }
  }
  return "\[get_ports {[join $words]}\]"
}

# clock at each budget's reference register: late at SS, early at FF
foreach figures [dict get $slow reference] {
  lassign $figures clock label late early
  dict set late_reference $clock $late
}
foreach figures [dict get $fast reference] {
  lassign $figures clock label late early
  dict set early_reference $clock $early
}

# The comment above a call: the block directly above it, or else the one that opens its
# paragraph.
proc reason {file line} {
  global source_lines
  if {![info exists source_lines($file)]} {
    set stream [open $file]
    set source_lines($file) [split [read $stream] \n]
    close $stream
  }
  set lines $source_lines($file)
  set at [expr {$line - 2}]
  while {$at >= 0 && [string trim [lindex $lines $at]] ne "" && ![string match #* [string trim [lindex $lines $at]]]} {
    incr at -1
  }
  set comment {}
  while {$at >= 0 && [string match #* [string trim [lindex $lines $at]]]} {
    set comment [linsert $comment 0 [string trim [lindex $lines $at]]]
    incr at -1
  }
  return [list [expr {$at + 2}] $comment]
}

proc words {arguments} {
  set text {}
  foreach argument $arguments {
    lassign $argument kind value
    switch $kind {
      value { lappend text [expr {[string is double -strict $value] || [string match -* $value] ? $value : "{$value}"}] }
      ports { lappend text [port_list $value] }
      clocks { lappend text "\[get_clocks {[join $value]}\]" }
      default { error "$kind $value is inside the block" }
    }
  }
  return [join $text]
}

# A budget from the reference register becomes one from the clock pin: the late bound
# moves by the late arrival at SS, the early bound by the early arrival at FF.
proc budget {command arguments} {
  global late_reference early_reference
  set clock ""
  set referenced 0
  set sides {}
  set kept {}
  for {set at 0} {$at < [llength $arguments]} {incr at} {
    lassign [lindex $arguments $at] kind value
    if {$kind eq "value" && $value eq "-clock"} {
      set clock [lindex $arguments [incr at] 1]
    } elseif {$kind eq "value" && $value eq "-reference_pin"} {
      incr at
      set referenced 1
    } elseif {$kind eq "value" && $value in {-max -min}} {
      lappend sides [string range $value 1 end]
    } elseif {$kind eq "value" && [string is double -strict $value]} {
      set delay $value
    } elseif {$kind eq "ports"} {
      set ports $value
    } else {
      lappend kept [lindex $arguments $at]
    }
  }
  if {![llength $sides]} {
    set sides {max min}
  }
  set lines {}
  foreach side $sides {
    set shift 0.0
    if {$referenced} {
      set shift [expr {$side eq "max" ? [dict get $late_reference $clock] : [dict get $early_reference $clock]}]
    }
    set value [expr {$command eq "set_input_delay" ? $delay + $shift : $delay - $shift}]
    lappend lines [format "%s -clock %s -%s %.1f %s%s" $command $clock $side $value \
      [expr {[llength $kept] ? "[words $kept] " : ""}] [port_list $ports]]
  }
  return $lines
}

set title [dict get {func "functional mode" shift "scan shift mode"} $mode]
set body {}
set last {}
foreach call [dict get $slow call] {
  lassign $call command file line arguments
  if {$file eq "?"} {
    error "$command was called from outside a constraint file"
  }
  lassign [reason $file $line] start comment
  set site [list $file $start]
  set shown [expr {$site ne $last}]
  set last $site
  switch $command {
    create_clock - set_clock_uncertainty - set_case_analysis - set_clock_groups {
      set lines [list "$command [words $arguments]"]
    }
    set_input_delay - set_output_delay {
      set lines [budget $command $arguments]
    }
    set_false_path - set_max_delay - set_min_delay - set_multicycle_path - set_disable_timing {
      if {![llength $comment]} {
        error "$command at [file tail $file]:$line has no written reason"
      }
      set lines [list "$command [words $arguments]"]
    }
    set_load - set_timing_derate {
      continue
    }
    default {
      error "$command at [file tail $file]:$line is not handled"
    }
  }
  if {$shown} {
    lappend body "" {*}$comment
  }
  lappend body {*}$lines
}

# environment the budgets were closed in
set loads [lsort -unique [lmap call [dict get $slow call] {
  if {[lindex $call 0] ne "set_load"} continue
  lindex $call 3 0 1
}]]
set drivers [lsort -unique [lmap call [dict get $slow driving_cell] {
  set words [lindex $call 0]
  lindex $words [expr {[lsearch -exact $words -lib_cell] + 1}]
}]]

set header [list \
  "# dardanelle_gbt, $title, as the chip top reads it; times in ps, loads in fF" \
  "# Generated by scripts/views/top_sdc.tcl (make views) from $::views_sdc_dir/$mode.sdc," \
  "# for $source. Ports are the block's pins." \
  "#" \
  "# The block's budgets count from the clock at its register nearest the registers' mean" \
  "# arrival, which a top cannot see. Here they count from the clock edge at the block's" \
  "# own clock pin, with that register's arrival added: -max bounds take its late arrival" \
  "# at SS, -min bounds its early arrival at FF, where setup and hold are signed off. A top" \
  "# that checks hold at SS against these figures is pessimistic at the inputs and" \
  "# optimistic at the outputs by the difference between the early arrivals at SS and FF." \
  "#" \
  "# clock insertion (ps)" \
  "# clock      mean SS   late SS   mean FF   early FF   early SS"]
foreach figures [dict get $slow insertion] {
  set clock [lindex $figures 0]
  set slow_mean [lindex $figures 1]
  foreach other [dict get $fast insertion] {
    if {[lindex $other 0] eq $clock} { set fast_mean [lindex $other 1] }
  }
  foreach other [dict get $slow reference] {
    if {[lindex $other 0] eq $clock} { set slow_early [lindex $other 3] }
  }
  lappend header [format "# %-9s %8.1f %9.1f %9.1f %10.1f %10.1f" $clock $slow_mean \
    [dict get $late_reference $clock] $fast_mean [dict get $early_reference $clock] $slow_early]
}
lappend header "#" \
  "# The budgets were closed with [join $drivers {, }] driving every input and" \
  "# [join $loads {, }] fF on every output. The Liberty views hold the block's own timing, with" \
  "# its on-chip variation in their setup and hold arcs and a late and an early arc for" \
  "# each clock to output, which take the top's 5% cell derate on the instance. Time the" \
  "# block with propagated clocks: with ideal ones OpenSTA takes its insertion out again."

set stream [open $output w]
puts $stream [join [concat $header $body] \n]
close $stream
