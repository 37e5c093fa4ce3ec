# Worst setup path of each class at SS, func mode, on a placed or clock-tree database
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLASSES_DB)
set built [expr {[llength [get_cells -quiet -hierarchical clkbuf*]] > 0 || [string match *4_cts* $::env(CLASSES_DB)]}]

# Wires are estimated ahead of the constraints, as sign-off reads its SPEF first, since
# the port budgets take their reference register when the constraints are read. The
# clocks come first so that their nets are estimated as clock wires.
source $::env(PLATFORM_DIR)/setRC.tcl
create_clock -name clk -period 833.3 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
if {$built} {
  set_propagated_clock [all_clocks]
}
# the tree stage estimates clock wires on M5
set_wire_rc -clock -layer M5
estimate_parasitics -placement

if {$built} {
  set ::clock_tree_built 1
}
set ::env(SCAN_EN_FREE) 0
read_sdc $::env(SDC_DIR)/func.sdc
if {$built} {
  set_propagated_clock [all_clocks]
}

set period [expr {[get_property [get_clocks clk] period]}]
set macros {fakeregfile_128x64 fakeram7_256x256}

proc on_macro {pin} {
  global macros
  return [expr {![$pin is_top_level_port] && [get_name [[$pin instance] cell]] in $macros}]
}

proc clock_of {clock} {
  return [expr {$clock eq "NULL" || $clock eq "" ? "" : [get_name $clock]}]
}

# first match wins
proc path_class {path_end} {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set from [get_full_name $start]
  set to [get_full_name $end]
  set launch [clock_of [get_property $path_end startpoint_clock]]
  set capture [clock_of [get_property $path_end endpoint_clock]]
  if {$launch ne "" && $capture ne "" && $launch ne $capture} {
    return "crossings"
  }
  if {[on_macro $start] && [string match parent_store/* $from]} {
    return "parent read"
  }
  if {[regexp {^lanes\[(\d+)\]\.lane_unit/sum_(gradient|hessian)\[} $from -> lane]
      && [regexp "^lanes\\\[$lane\\\]\\.lane_unit/sum_(gradient|hessian)\\\[.*/D\$" $to]} {
    return "accumulate loop"
  }
  if {[regexp {^lanes\[\d+\]\.lane_unit/sum_(gradient|hessian)\[.*/D$} $to]} {
    return "lane sums"
  }
  if {[regexp {^rec_} $from] || [regexp {^rec_} $to]} {
    return "ingress edge"
  }
  if {[regexp {^(hin_|hout_)} $from] || [regexp {^(hin_|hout_)} $to]} {
    return "histogram ports"
  }
  if {[regexp {^(scanner|sequencer)/} $from]
      && ([regexp {^hist_port/(parent_|in_skid_|hin_ready)} $to]
          || [on_macro $end] && [regexp {^(parent_store/|lanes\[\d+\]\.lane_unit/bank/)} $to])} {
    return "scan read issue"
  }
  if {[string match scanner/gain/* $from] || [string match scanner/gain/* $to]} {
    return "gain pipeline"
  }
  if {[string match scanner/* $from] || [string match scanner/* $to]} {
    return "scanner"
  }
  if {[on_macro $end]} {
    return "SRAM inputs"
  }
  return "other"
}

set worst [dict create]
set failing [dict create]
set seen [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
  set end [get_full_name [get_property $path_end endpoint]]
  if {[dict exists $seen $end]} {
    continue
  }
  dict set seen $end 1
  set class [path_class $path_end]
  set slack [expr {[$path_end slack] * 1e12}]
  if {$slack < 0} {
    dict incr failing $class
  }
  if {![dict exists $worst $class]} {
    set cells [llength [lsort -unique [lmap point [get_property $path_end points] {
      set pin [$point pin]
      expr {[$pin is_top_level_port] ? "port" : [get_full_name [$pin instance]]}
    }]]]
    dict set worst $class [list $slack [get_full_name [get_property $path_end startpoint]] $end $cells]
  }
}
if {![dict size $seen]} {
  puts "path_classes: FAIL, no setup paths"
  exit 1
}

puts [format "path classes at SS, func, period %.1f ps, %s, %d endpoints" [expr {$period}] \
        [expr {$built ? "propagated clocks" : "ideal clocks"}] [dict size $seen]]
puts [format "%-18s %9s %8s %6s  %s" class "slack ps" failing cells "start -> end"]
foreach class [lsort -command {apply {{a b} {
  upvar 1 worst worst
  expr {[lindex [dict get $worst $a] 0] < [lindex [dict get $worst $b] 0] ? -1 : 1}
}}} [dict keys $worst]] {
  lassign [dict get $worst $class] slack from to cells
  set count [expr {[dict exists $failing $class] ? [dict get $failing $class] : 0}]
  puts [format "%-18s %9.1f %8d %6d  %s -> %s" $class $slack $count $cells $from $to]
}
report_tns
report_wns
puts "path_classes: done"
