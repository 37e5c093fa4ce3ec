# Liberty view of the block at one corner in one mode, one session each (scripts/views.mk).
# VIEWS_LIB names the view, VIEWS_WORK holds the raw model and the notes for the SDC generator.
set ::views_sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
source scripts/views/sdc_capture.tcl
source scripts/views/block.tcl
set views_capture_done 1

set work $::env(VIEWS_WORK)
set library dardanelle_gbt_${mode}_$corner
file mkdir $work

# clock insertion
# The mean is sign-off's: each register's arrival midway between early and late, averaged
# over the registers that the clock reaches, macros aside. The port budgets count from the
# register nearest that mean, whose late and early arrivals set the top-level SDC.
set insertion {}
foreach clock [lmap item [all_clocks] {get_name $item}] {
  lassign [::clock_arrival::measure $clock] name pins means
  set times {}
  dict for {pin corners} $pins {
    lappend times [sta::time_sta_ui [lindex [dict values $corners] 0]]
  }
  set mean [mean_clock_arrival $clock]
  dict set insertion $clock [list $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
}
set references {}
foreach key [array names ::clock_arrival::chosen] {
  lassign [split $key ,] clock label
  set pin $::clock_arrival::chosen($key)
  dict set references $clock [list $label [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

# raw model
set raw $work/$library.raw.lib
write_timing_model -library_name $library -cell_name dardanelle_gbt $raw
set stream [open $raw]
set text [read $stream]
close $stream

# checks in the raw model: {port {clock 1}}
set checked {}
foreach line [split $text \n] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> port]} continue
  if {[regexp {related_pin : "([^"]+)"} $line -> related]} continue
  if {[regexp {timing_type : (setup|hold)_(rising|falling);} $line -> kind edge]} {
    if {$edge ne "rising"} {
      error "$port has a $kind check on the falling edge of $related, which the retiming does not handle"
    }
    dict set checked $port $related 1
  }
}

# Checks with the block's OCV
# write_timing_model moves the derates aside before it times the ports, so its setup and
# hold arcs are nominal. Each is timed again here by the same rule (data arrival minus
# capture clock latency plus the check, or the reverse for hold), with the derates in
# place and no uncertainty. Every input transition of every port gets a virtual clock of
# its capturing clock's period, so that one search finds the worst path of each.
set_clock_uncertainty 0 [all_clocks]
set launch {}
set number 0
dict for {port clocks} $checked {
  foreach clock [dict keys $clocks] {
    set period [get_property [get_clocks $clock] period]
    foreach transition {rise fall} {
      set virtual views_probe_[incr number]
      create_clock -name $virtual -period $period
      dict set launch $virtual [list $port $transition $clock]
      set_input_delay 0 -clock $virtual -$transition -add_delay [get_ports $port]
      group_path -name $virtual -from [get_clocks $virtual] -to [get_clocks $clock]
    }
  }
}
set derated {}
foreach end [find_timing_paths -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
  set start [get_name [get_property $end startpoint_clock]]
  if {![dict exists $launch $start]} continue
  lassign [dict get $launch $start] port transition clock
  set arrival [$end data_arrival_time]
  set latency [$end target_clk_delay]
  if {[$end min_max] eq "max"} {
    set kind setup
    set value [expr {$arrival - $latency + [$end margin]}]
  } else {
    set kind hold
    set value [expr {$latency - $arrival + [$end margin]}]
  }
  dict set derated [list $port $transition $kind $clock] [sta::time_sta_ui $value]
}

# Clock to output, early and late
# write_timing_model gives one nominal arc per output, from its latest path and at
# whatever load the timer last reduced the port's net with. The early path is shorter
# than the late one by more than the derates (about 60 ps at SS), so one arc would hide
# hold at the top. Each arc is written twice, late and early, its table moved so that the
# top's cell derate on the instance gives the block's own arrival at the SDC's load; the
# table keeps the slope of the port's driver.
set derate {early 1.0 late 1.0}
set loads {}
foreach call $views_captured {
  lassign $call command file line arguments
  set words [lmap argument $arguments {lindex $argument 1}]
  set kinds [lmap argument $arguments {lindex $argument 0}]
  if {$command eq "set_timing_derate" && "-cell_delay" in $words && $kinds eq {value value value}} {
    dict set derate [string range [lindex $words 0] 1 end] [lindex $words end]
  } elseif {$command eq "set_load" && [lindex $kinds end] eq "ports"} {
    foreach port [lindex $words end] {
      dict set loads $port [lindex $words 0]
    }
  }
}
proc interpolate {axis values x} {
  set last [expr {[llength $axis] - 1}]
  set at 0
  while {$at < $last - 1 && $x > [lindex $axis $at+1]} {
    incr at
  }
  lassign [lrange $axis $at $at+1] x0 x1
  lassign [lrange $values $at $at+1] y0 y1
  expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}
proc arrival {port side transition} {
  set value [get_property [sta::get_port_pin_error port [get_ports $port]] arrival_${side}_$transition]
  if {$value eq "" || abs($value) > 1e9} {
    error "no $side $transition arrival at $port"
  }
  return $value
}

# view: the raw model with these arcs and a header
proc close_group {group} {
  global port capacitance loads derate derated largest replaced outputs
  set related ""
  set type ""
  set table ""
  foreach line $group {
    regexp {related_pin : "([^"]+)"} $line -> related
    regexp {timing_type : (\w+);} $line -> type
  }
  if {[regexp {^(setup|hold)_} $type -> kind]} {
    set lines {}
    foreach line $group {
      if {[regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> transition]} {
      } elseif {[regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head value tail]} {
        set key [list $port $transition $kind $related]
        if {![dict exists $derated $key]} {
          error "no path found again for the $kind check of $port ($transition) against $related"
        }
        set new [dict get $derated $key]
        set largest [expr {max($largest, abs($new - $value))}]
        set line [format {%s%.5f%s} $head $new $tail]
        incr replaced
      }
      lappend lines $line
    }
    return $lines
  }
  if {$type ne "rising_edge"} {
    return $group
  }
  if {[dict exists $outputs $port]} {
    error "$port has clock-to-output arcs from more than one clock"
  }
  dict set outputs $port $related
  set load [expr {$capacitance + ([dict exists $loads $port] ? [dict get $loads $port] : 0.0)}]
  set lines {}
  foreach {side name} {max late min early} {
    lappend lines "      /* clock to output, $name */"
    foreach line $group {
      # The early arc gets a 'when' of its clock, which is high after every rising edge:
      # OpenSTA merges arcs that differ only in their tables.
      if {$name eq "early" && [regexp {^(\s*)timing_type : } $line -> indent]} {
        lappend lines $line "${indent}when : \"$related\";"
        continue
      }
      if {[regexp {^\s*cell_(rise|fall)\(} $line -> transition]} {
        set table cell
      } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
        set table transition
      } elseif {[regexp {index_1\("([^"]+)"\)} $line -> axis]} {
        set axis [split [string map {" " ""} $axis] ,]
      } elseif {$table eq "cell" && [regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head values tail]} {
        set values [split [string map {" " ""} $values] ,]
        set target [expr {[arrival $port $side $transition] / [dict get $derate $name]}]
        set shift [expr {$target - [interpolate $axis $values $load]}]
        set line $head[join [lmap value $values {format %.5f [expr {$value + $shift}]}] ,]$tail
      }
      lappend lines $line
    }
  }
  return $lines
}
set lines {}
set group {}
set outputs {}
set replaced 0
set largest 0.0
foreach line [split $text \n] {
  if {[llength $group]} {
    lappend group $line
    if {$line eq "      \}"} {
      lappend lines {*}[close_group $group]
      set group {}
    }
    continue
  }
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> port]} {
    set capacitance 0.0
  } elseif {[regexp {^\s*capacitance : ([0-9.]+);} $line -> capacitance]} {
  } elseif {$line eq "      timing() \{"} {
    set group [list $line]
    continue
  }
  # OpenSTA writes the cell's area without its semicolon.
  regsub {^(\s*area : [0-9.]+)\s*$} $line {\1;} line
  lappend lines $line
}
if {$replaced != [dict size $derated]} {
  error "$replaced checks in the raw model, [dict size $derated] retimed"
}

regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage
regexp {nom_temperature\s*:\s*([-0-9.]+)} $text -> temperature
set header [list "/* Liberty view of dardanelle_gbt, mode $mode, corner $corner ($voltage V, $temperature C)" \
  "   Generated by scripts/views/timing_model.tcl (make views) for $::env(VIEWS_SOURCE)," \
  "   from the final database with its own extraction and $::views_sdc_dir/$mode.sdc." \
  "" \
  "   Setup and hold arcs carry the on-chip variation that $::views_sdc_dir/$mode.sdc sets;" \
  "   write_timing_model drops the derates, so each check was timed again with them." \
  "   Each clock-to-output arc comes twice, late and early, set so that the top's cell" \
  "   derate on this instance (late [dict get $derate late], early [dict get $derate early]) gives the block's own" \
  "   arrivals at the SDC's load. The early arc has a 'when' of its clock, which is high" \
  "   after every rising edge, so that OpenSTA keeps both arcs; it takes the larger for" \
  "   late paths and the smaller for early ones. The clock ports were ideal (no driving" \
  "   cell). The clock-tree-path arcs are nominal, and OpenSTA reads them only with ideal" \
  "   clocks, where it takes the block's insertion out again." \
  "" \
  "   Clock insertion, each register midway between early and late:"]
dict for {clock figures} $insertion {
  lassign $figures mean low high count
  lappend header [format "     %-9s mean %6.1f ps over %d registers, %.1f to %.1f" $clock $mean $count $low $high]
}
lappend header "   Port budgets count from the register nearest the mean:"
dict for {clock figures} $references {
  lassign $figures label late early
  lappend header [format "     %-9s late %6.1f ps, early %6.1f ps at %s" $clock $late $early $label]
}
lappend header "*/"
set stream [open $::env(VIEWS_LIB) w]
puts $stream [join [concat $header $lines] \n]
close $stream

# notes for the SDC generator
set stream [open $work/$library.notes w]
foreach port [get_ports *] {
  puts $stream [list port [get_name $port] [get_property $port direction]]
}
dict for {clock figures} $insertion {
  puts $stream [list insertion $clock {*}$figures]
}
dict for {clock figures} $references {
  puts $stream [list reference $clock {*}$figures]
}
foreach call $views_captured {
  puts $stream [list call {*}$call]
}
foreach call $views_driving_cell {
  puts $stream [list driving_cell $call]
}
close $stream

puts "views: $library, [llength [get_libs *_${corner}_*]] cell libraries of $corner and [llength [get_libs fake*]] of the macros loaded"
puts "views: $library, $replaced checks retimed with the derates (largest change [format %.1f $largest] ps), [dict size $outputs] outputs with late and early arcs"
dict for {clock figures} $insertion {
  puts [format "views: %s insertion %.1f ps mean" $clock [lindex $figures 0]]
}
