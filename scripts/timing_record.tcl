# Clock tree, hold cells and worst setup paths of a routed database, one corner per session
# RECORD_DB=DB.odb RECORD_SPEF=FILE RECORD_CORNER=SS|FF openroad -threads 2 -exit -no_splash -no_init scripts/timing_record.tcl

proc fail {message} {
  puts "timing_record: FAIL, $message"
  exit 1
}

foreach name {RECORD_DB RECORD_SPEF RECORD_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set database $::env(RECORD_DB)
set spef $::env(RECORD_SPEF)
set corner $::env(RECORD_CORNER)
foreach file [list $database $spef] {
  if {![file isfile $file]} {
    fail "no $file"
  }
}
if {$corner ni {SS FF}} {
  fail "RECORD_CORNER is $corner, not SS or FF"
}

# libraries of the corner, as flow/config.mk and the platform list them
# The platform also holds a 250407 release of SIMPLE_RVT_FF; the flow and sign-off read 211120.
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
source $platform/liberty_suppressions.tcl
foreach flavour {LVT RVT SLVT} {
  foreach library [list AO_${flavour}_${corner}_nldm_211120.lib.gz INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
                     OA_${flavour}_${corner}_nldm_211120.lib.gz SEQ_${flavour}_${corner}_nldm_220123.lib \
                     SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$library
  }
}
set sram_libraries [list $platform/lib/NLDM/fakeregfile_128x64.lib $platform/lib/NLDM/fakeram7_256x256.lib]
foreach library $sram_libraries {
  read_liberty $library
}
read_db $database

# The SPEF goes in before the SDC, as in sign-off, because the port budgets take their
# reference register from the arrivals that the SDC sees.
read_spef $spef
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend unannotated $name
    if {[llength $unannotated] == 100} {
      break
    }
  }
}
if {[llength $unannotated]} {
  fail "[expr {[llength $unannotated] < 100 ? [llength $unannotated] : "100 or more"}] driven nets have no parasitics in $spef, first [lindex $unannotated 0]"
}

# functional constraints on the built tree, timed as sign-off times them
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]/func.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set period [get_property [get_clocks clk] period]
set references [dict create]
foreach clock {clk ring_clk} {
  dict set references $clock [lindex [at_mean_arrival $clock] end]
}

puts "timing record, corner $corner"
puts "database    $database"
puts "parasitics  $spef"
puts "libraries   ASAP7 LVT, RVT and SLVT at $corner (NLDM), SRAM typical views derated 10%"
puts "constraints [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]/func.sdc, scan_en low, clocks propagated, 5% OCV"
puts ""

# clock arrival by group
set macros {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      lappend macros [$master getName]
    }
  }
}

# The arrival of a clock pin is midway between its early and late rising edge, as in the
# port budgets, in ps.
proc arrival {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

set groups {lanes sram scanner hist_port ingress other all ring}
set titles {
  lanes     "lane registers"
  sram      "SRAM clock pins"
  scanner   "scanner and gain"
  hist_port "histogram port"
  ingress   "ingress"
  other     "other on clk"
  all       "all clk flops"
  ring      "ring_clk flops"
}
set members [dict create]
foreach group $groups {
  dict set members $group {}
}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set inst [$pin instance]
  if {[get_name [$inst cell]] in $macros} {
    continue
  }
  set name [get_full_name $inst]
  if {[regexp {^lanes\[\d+\]\.lane_unit/} $name]} {
    set group lanes
  } elseif {[regexp {^(scanner|hist_port|ingress)/} $name -> group]} {
  } else {
    set group other
  }
  dict lappend members $group $pin
  dict lappend members all $pin
}
foreach pin [all_registers -clock ring_clk -edge_triggered -clock_pins] {
  dict lappend members ring $pin
}

# Both register file clocks count: rclk times the read address and wclk the whole write side.
set sram_macros 0
foreach inst [get_cells -hierarchical *] {
  if {[get_name [$inst cell]] ni $macros} {
    continue
  }
  incr sram_macros
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_clock]} {
      dict lappend members sram $pin
    }
  }
}

puts "clock arrival at $corner, ps, midway between early and late"
puts [format "%-18s %5s %9s %9s %9s %9s" group pins mean min max skew]
set empty {}
foreach group $groups {
  set pins [dict get $members $group]
  if {![llength $pins]} {
    lappend empty [dict get $titles $group]
    puts [format "%-18s %5d  empty" [dict get $titles $group] 0]
    continue
  }
  set arrivals [lmap pin $pins {arrival $pin}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set first [tcl::mathfunc::min {*}$arrivals]
  set last [tcl::mathfunc::max {*}$arrivals]
  puts [format "%-18s %5d %9.1f %9.1f %9.1f %9.1f" [dict get $titles $group] [llength $pins] $mean $first $last \
          [expr {$last - $first}]]
}
puts "SRAM clock pins: [join [lsort -unique [lmap pin [dict get $members sram] {get_name [$pin port]}]] {, }] of $sram_macros macros"
if {[llength $empty]} {
  fail "no clock pins in [join $empty {, }]"
}
puts ""

# path helpers
proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

proc pin_name {pin} {
  return [get_full_name $pin]
}

# The clock pin that launches a start point: the register's or macro's own, or for a port
# the reference register of its clock's budget.
proc launch_pin {start clock} {
  global references
  if {[$start is_top_level_port]} {
    if {[dict exists $references $clock]} {
      return [dict get $references $clock]
    }
    return ""
  }
  foreach pin [get_pins -of_objects [$start instance]] {
    if {[get_property $pin is_clock] && [llength [get_timing_edges -from $pin -to $start]]} {
      return $pin
    }
  }
  return ""
}

proc clock_name {clock} {
  return [expr {$clock eq "NULL" || $clock eq "" ? "" : [get_name $clock]}]
}

proc on_macro {pin} {
  global macros
  return [expr {![$pin is_top_level_port] && [get_name [[$pin instance] cell]] in $macros}]
}

# A path end lives only until the next timing query, so each one that is kept is copied
# into a dict of pins and numbers (ps) at once.
proc path_record {path_end} {
  set capture ""
  set capture_path [$path_end target_clk_path]
  if {$capture_path ne "NULL"} {
    set capture [$capture_path pin]
  }
  return [dict create \
            start [get_property $path_end startpoint] \
            end [get_property $path_end endpoint] \
            launch_clock [clock_name [get_property $path_end startpoint_clock]] \
            capture_clock [clock_name [get_property $path_end endpoint_clock]] \
            capture_pin $capture \
            slack [ps [$path_end slack]] \
            margin [ps [$path_end margin]] \
            required [ps [$path_end data_required_time]] \
            capture_latency [ps [$path_end target_clk_delay]] \
            output_delay [$path_end is_output_delay] \
            path_delay [$path_end is_path_delay] \
            points [lmap point [get_property $path_end points] {list [$point pin] [ps [$point arrival]]}]]
}

# Stages of a data path from its launch clock: the start (clock to output, or input delay
# and driver), then each cell and each wire, in ps.
proc stages {path side} {
  global hold_cells
  set points [dict get $path points]
  lassign [lindex $points 0] start_pin start_arrival
  set launch [launch_pin $start_pin [dict get $path launch_clock]]
  set latency 0.0
  if {$launch ne ""} {
    set latency [get_property $launch arrival_${side}_rise]
  }
  # A path delay with -ignore_clock_latency starts at the clock edge itself.
  if {[dict get $path path_delay] && $start_arrival < $latency} {
    set latency 0.0
  }
  set kind [expr {[$start_pin is_top_level_port] ? "input delay and driver" :
                  [on_macro $start_pin] ? "SRAM clock to output" : "clock to output"}]
  set found [list [list start [expr {$start_arrival - $latency}] $kind [pin_name $start_pin]]]
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    lassign $from from_pin from_arrival
    lassign $to to_pin to_arrival
    set delay [expr {$to_arrival - $from_arrival}]
    if {![$from_pin is_top_level_port] && ![$to_pin is_top_level_port]
        && [$from_pin instance] eq [$to_pin instance]} {
      set inst [get_full_name [$to_pin instance]]
      set kind [expr {[dict exists $hold_cells $inst] ? "hold" : "cell"}]
      lappend found [list $kind $delay [get_name [[$to_pin instance] cell]] $inst]
    } else {
      lappend found [list wire $delay "" "[pin_name $from_pin] to [pin_name $to_pin]"]
    }
  }
  return [list $latency $found]
}

# hold cells of the flow and the delay cells of any repair
# repair_timing names what it inserts for hold hold<number>. HB*xp67 delay cells are
# counted under any name.
set hold_cells [dict create]
set hold_names [dict create]
set hold_masters [dict create]
set other_delay_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [string map {\\ {}} [$inst getName]]
  set named [regexp {(^|/)hold[0-9]+$} $name]
  set delay_cell [string match HB*xp67* [$master getName]]
  if {!$named && !$delay_cell} {
    continue
  }
  if {!$named} {
    incr other_delay_cells
  }
  dict set hold_cells $name [expr {[$master getWidth] * [$master getHeight] / double($microns * $microns)}]
  dict set hold_names $name [$inst getName]
  dict incr hold_masters [$master getName]
}

# hold endpoint groups
proc unit {name} {
  regsub -all {\[\d+\]} [lindex [split $name /] 0] {[*]} top
  return [string map {{lanes[*].lane_unit} lanes} $top]
}

proc hold_group {pin} {
  if {[$pin is_top_level_port]} {
    return "output ports"
  }
  regsub {\[\d+\]$} [get_name [$pin port]] {} port
  set cell [get_name [[$pin instance] cell]]
  if {$cell eq "fakeregfile_128x64"} {
    return [expr {$port in {wdata_in wmask_in} ? "lane bank write data" : "lane bank address and enables"}]
  }
  if {$cell eq "fakeram7_256x256"} {
    return [expr {$port eq "wd_in" ? "parent bank write data" : "parent bank address and enables"}]
  }
  switch -- $port {
    SI {return "flop SI (scan)"}
    SE {return "flop SE (scan enable)"}
    D {return "flop D, [unit [get_full_name [$pin instance]]]"}
    ENA {return "clock gate enable"}
  }
  return "other $cell/$port"
}

proc mean {values} {
  if {![llength $values]} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# endpoints that each hold cell reaches, through buffers or logic
set reached [dict create]
set candidates [dict create]
dict for {name area} $hold_cells {
  set output [get_pins -of_objects [get_cells [dict get $hold_names $name]] -filter "direction == output"]
  set ends [get_fanout -from $output -endpoints_only -flat]
  dict set reached $name $ends
  foreach pin $ends {
    dict set candidates [pin_name $pin] $pin
  }
}

# worst hold path into each of those endpoints
set hold_paths [dict create]
set worst_hold {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
  set end [pin_name [get_property $path_end endpoint]]
  if {![llength $worst_hold] || [ps [$path_end slack]] < [lindex $worst_hold 0]} {
    set worst_hold [list [ps [$path_end slack]] $end]
  }
  if {[dict exists $candidates $end]
      && (![dict exists $hold_paths $end] || [ps [$path_end slack]] < [dict get $hold_paths $end slack])} {
    dict set hold_paths $end [path_record $path_end]
  }
}

# The path ends give no CRPR, so it comes from the tool's own report of the same paths.
set crpr [dict create]
if {[dict size $hold_paths]} {
  set pins [lmap end [dict keys $hold_paths] {dict get $candidates $end}]
  # with_output_to_variable runs its body in its own frame, so the pins go in by value.
  with_output_to_variable report [list report_checks -path_delay min -to $pins -group_path_count [llength $pins] \
                                    -endpoint_path_count 1 -format json]
  set reported [regexp -all -inline {"endpoint": "([^"]*)"} $report]
  set values [regexp -all -inline {"crpr": ([-0-9.e+]+)} $report]
  if {![llength $reported] || [llength $reported] != [llength $values]} {
    fail "the JSON hold report gives [llength $reported] endpoints and [llength $values] CRPR values"
  }
  foreach {- end} $reported {- value} $values {
    if {![dict exists $crpr $end] || [ps $value] < [dict get $crpr $end]} {
      dict set crpr $end [ps $value]
    }
  }
}

# Each hold cell serves the endpoint with the least hold slack among those it reaches.
set served [dict create]
set group_cells [dict create]
set group_area [dict create]
dict for {name area} $hold_cells {
  set best ""
  set best_slack {}
  foreach pin [dict get $reached $name] {
    set end [pin_name $pin]
    set slack [expr {[dict exists $hold_paths $end] ? [dict get $hold_paths $end slack] : 1e6}]
    if {$best eq "" || $slack < $best_slack} {
      set best $pin
      set best_slack $slack
    }
  }
  if {$best eq ""} {
    set group "no endpoint"
  } else {
    set group [hold_group $best]
    dict set served $group [pin_name $best] 1
  }
  dict incr group_cells $group
  dict set group_area $group [expr {[dict exists $group_area $group] ? [dict get $group_area $group] + $area : $area}]
}

# The hold budget of a path, in ps: the data must arrive after the launch clock by the
# nominal skew, the OCV spread left after CRPR, the uncertainty and the Liberty hold. It
# takes its own delay (clock to output, logic, wires) and what the hold cells add.
set group_budgets [dict create]
dict for {group ends} $served {
  foreach end [dict keys $ends] {
    if {![dict exists $hold_paths $end]} {
      continue
    }
    if {![dict exists $crpr $end]} {
      fail "no CRPR reported for $end"
    }
    set path [dict get $hold_paths $end]
    set launch [launch_pin [lindex [dict get $path points] 0 0] [dict get $path launch_clock]]
    set capture [dict get $path capture_pin]
    if {$launch eq "" || $capture eq ""} {
      continue
    }
    lassign [stages $path min] latency steps
    set hold_delay 0.0
    foreach step $steps {
      if {[lindex $step 0] eq "hold"} {
        set hold_delay [expr {$hold_delay + [lindex $step 1]}]
      }
    }
    set skew [expr {[arrival $capture] - [arrival $launch]}]
    set clock [expr {[dict get $path capture_latency] + [dict get $crpr $end] - $latency}]
    set margin [dict get $path margin]
    set uncertainty [expr {[dict get $path required] - [dict get $path capture_latency] - [dict get $crpr $end] - $margin}]
    set own [expr {[lindex [dict get $path points] end 1] - $latency - $hold_delay}]
    dict lappend group_budgets $group [list $skew [expr {$clock - $skew}] $uncertainty $margin $own $hold_delay \
                                        [dict get $path slack]]
  }
}

proc short {budgets} {
  set count 0
  foreach budget $budgets {
    if {[lindex $budget 6] < [lindex $budget 5]} {
      incr count
    }
  }
  return $count
}

set total [dict size $hold_cells]
set total_area [tcl::mathop::+ 0 {*}[dict values $hold_cells]]
puts [format "hold cells: %d named hold* or HB*xp67, %.1f um2 (%s); %d HB*xp67 under other names" $total $total_area \
        [join [lmap {master count} $hold_masters {format "%d %s" $count $master}] {, }] $other_delay_cells]
puts "Each cell counts for the endpoint with the least hold slack among those it reaches. The"
puts "budget columns are means over those endpoints' worst hold paths at $corner, in ps: nominal"
puts "skew (capture minus launch, as in the clock table), OCV spread after CRPR, uncertainty and"
puts "Liberty hold make what the data must take; own delay (clock to output, logic, wires) and"
puts "the hold cells' delay (added) are what it takes. Bare is the slack less the added delay, and"
puts "short counts the endpoints whose bare slack is negative. The cause is the larger of the clock"
puts "terms (skew and OCV) and the Liberty hold."
puts [format "%-31s %5s %6s %5s %6s %6s %6s %6s %6s %6s %6s %6s %5s  %s" group cells um2 ends skew OCV uncert hold \
        own added slack bare short cause]
set ranked [lsort -integer -decreasing -stride 2 -index 1 $group_cells]
foreach {group count} $ranked {
  set budgets [expr {[dict exists $group_budgets $group] ? [dict get $group_budgets $group] : {}}]
  lassign [lmap column {0 1 2 3 4 5 6} {mean [lmap budget $budgets {lindex $budget $column}]}] \
    skew spread uncertainty hold own added slack
  set cause [expr {![llength $budgets] ? "-" : $skew + $spread > $hold ? "clocks" : "Liberty hold"}]
  puts [format "%-31s %5d %6.1f %5d %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f %5d  %s" $group $count \
          [dict get $group_area $group] [llength $budgets] $skew $spread $uncertainty $hold $own $added $slack \
          [expr {$slack - $added}] [short $budgets] $cause]
}
if {[llength $worst_hold]} {
  puts [format "worst hold slack at %s: %.1f ps, %s" $corner {*}$worst_hold]
}
puts ""

# SRAM hold in the kit's Liberty views
puts "SRAM timing checks in the kit's Liberty views (typical only, read at every corner):"
foreach library $sram_libraries {
  set text [read [set channel [open $library]]]
  close $channel
  set checks [dict create]
  foreach {block pin} [regexp -all -inline {(?:pin|bus)\s*\((\w+)\)} $text] {
    set at [string first $block $text]
    set next [regexp -start [expr {$at + 1}] -indices -inline {(?:pin|bus)\s*\(\w+\)} $text]
    set end [expr {[llength $next] ? [lindex $next 0 0] : [string length $text]}]
    set body [string range $text $at $end]
    foreach type {hold_rising setup_rising} {
      set check [regexp -indices -inline "timing_type\\s*:\\s*$type\\s*;" $body]
      if {[llength $check]
          && [regexp -start [lindex $check 0 1] {values\s*\(([^)]*)\)} $body -> table]} {
        dict lappend checks "$type [lsort -unique -real [regexp -all -inline {[0-9.]+} $table]]" $pin
      }
    }
  }
  if {![dict size $checks]} {
    fail "no hold or setup check found in $library"
  }
  dict for {check pins} $checks {
    lassign $check type values
    puts "  [file tail $library]: $type $values ns on [join $pins {, }]"
  }
}

# the group that takes most hold cells
if {$total} {
  lassign $ranked top count
  set budgets [expr {[dict exists $group_budgets $top] ? [dict get $group_budgets $top] : {}}]
  if {![llength $budgets]} {
    fail "no hold path into $top, which has $count hold cells"
  }
  lassign [lmap column {0 1 2 3 4 5 6} {mean [lmap budget $budgets {lindex $budget $column}]}] \
    skew spread uncertainty hold own added slack
  set skews [lmap budget $budgets {lindex $budget 0}]
  puts [format "most hold cells at %s: %s, %d of %d cells (%.0f%%), %.1f of %.1f um2" $corner $top $count $total \
          [expr {100.0 * $count / $total}] [dict get $group_area $top] $total_area]
  puts [format "  %d hold paths: mean launch-capture skew %.1f ps (%.1f to %.1f), OCV spread %.1f, uncertainty %.1f," \
          [llength $budgets] $skew [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews] $spread $uncertainty]
  puts [format "  Liberty hold %.1f: the data must take %.1f ps, takes %.1f of its own, %.1f bare slack, %.1f with the cells" \
          $hold [expr {$skew + $spread + $uncertainty + $hold}] $own [expr {$slack - $added}] $slack]
  puts [format "  %d of the %d endpoints would miss hold at %s without their hold cells" [short $budgets] \
          [llength $budgets] $corner]
  if {$skew + $spread > $hold} {
    puts [format "  cause: the clocks, %.1f ps of skew and OCV spread against %.1f ps of Liberty hold" \
            [expr {$skew + $spread}] $hold]
  } else {
    puts [format "  cause: the endpoints' own hold, %.1f ps of Liberty hold against %.1f ps of skew and OCV spread" \
            $hold [expr {$skew + $spread}]]
  }
} else {
  puts "no hold cells in this database"
}
puts ""

if {$corner eq "SS"} {
  # class of a setup path, first match
  proc path_class {path_end} {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set launch [clock_name [get_property $path_end startpoint_clock]]
    set capture [clock_name [get_property $path_end endpoint_clock]]
    set from [pin_name $start]
    set to [pin_name $end]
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
    if {[regexp {^(rec_|ingress/)} $from]} {
      return "ingress edge"
    }
    if {[regexp {^(hin_|hout_|hist_port/)} $from] || [regexp {^(hin_|hout_|hist_port/)} $to]} {
      return "histogram port"
    }
    if {[on_macro $end]} {
      return "SRAM write"
    }
    if {[string match scanner/* $from] || [string match scanner/* $to]} {
      return "scanner and gain"
    }
    return "other"
  }

  # What limits a path, from its own stages: the port budget when the ports take half the
  # period, the SRAM clock to output when it is the largest stage, a long wire when wires
  # take 40% of the data path or give its largest stage, and logic depth otherwise.
  proc limit {path} {
    global period
    lassign [stages $path max] latency steps
    set totals [dict create start 0.0 cell 0.0 hold 0.0 wire 0.0]
    set cells 0
    set largest {}
    foreach step $steps {
      lassign $step kind delay what where
      dict set totals $kind [expr {[dict get $totals $kind] + $delay}]
      if {$kind in {cell hold}} {
        incr cells
      }
      if {![llength $largest] || $delay > [lindex $largest 1]} {
        set largest $step
      }
    }
    set output_delay [expr {[dict get $path output_delay] ? [dict get $path margin] : 0.0}]
    set data [tcl::mathop::+ {*}[dict values $totals]]
    set logic [expr {[dict get $totals cell] + [dict get $totals hold]}]
    set wires [dict get $totals wire]
    set start_kind [lindex $steps 0 2]
    set ports [expr {($start_kind eq "input delay and driver" ? [dict get $totals start] : 0.0) + $output_delay}]
    lassign $largest kind delay what where
    set stage [expr {$kind eq "wire" ? "wire $where" : $kind eq "start" ? $what : "$where ($what)"}]
    set figures [format "data %.0f ps: start %.0f, cells %.0f in %d (hold cells %.0f), wires %.0f; largest stage %.0f ps, %s" \
                   $data [dict get $totals start] $logic $cells [dict get $totals hold] $wires $delay $stage]
    if {$output_delay > 0} {
      append figures [format "; output delay %.0f ps" $output_delay]
    }
    if {$ports >= 0.5 * $period} {
      set reason [format "the port budget (%.0f ps of the %.1f ps period outside the block)" $ports $period]
      if {[dict get $totals hold] >= 0.5 * ($logic + $wires)} {
        append reason [format ", with hold cells taking %.0f of the %.0f ps left" [dict get $totals hold] \
                         [expr {$logic + $wires}]]
      }
    } elseif {$start_kind eq "SRAM clock to output" && $kind eq "start"} {
      set reason [format "the SRAM clock-to-output (%.0f ps, %.0f%% of the data path)" $delay [expr {100 * $delay / $data}]]
    } elseif {$wires >= 0.4 * ($logic + $wires) || $kind eq "wire"} {
      set reason [format "a long wire (wires %.0f%% of cells and wires)" [expr {100 * $wires / ($logic + $wires)}]]
    } else {
      set reason [format "logic depth (%d cells, %.0f%% of cells and wires)" $cells [expr {100 * $logic / ($logic + $wires)}]]
    }
    return [list $reason $figures]
  }

  set seen [dict create]
  set worst [dict create]
  set in_top [dict create]
  set top {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
    set end [pin_name [get_property $path_end endpoint]]
    if {[dict exists $seen $end]} {
      continue
    }
    dict set seen $end 1
    set class [path_class $path_end]
    if {[llength $top] < 10} {
      lappend top [list [path_record $path_end] $class]
      dict incr in_top $class
    }
    if {![dict exists $worst $class]} {
      dict set worst $class [path_record $path_end]
    }
  }
  if {![dict size $seen]} {
    fail "no setup paths"
  }

  # A class whose paths are never the worst into their endpoints (the accumulate loop,
  # behind the bypass select) is searched from its own start and end points as well.
  proc data_pins {clock_pins} {
    set found {}
    foreach pin $clock_pins {
      set data [[$pin instance] find_pin D]
      if {$data ne "NULL"} {
        lappend found $data
      }
    }
    return $found
  }
  set sums [lsearch -all -inline -regexp [lmap pin [dict get $members lanes] {pin_name $pin}] \
              {^lanes\[\d+\]\.lane_unit/sum_(gradient|hessian)\[}]
  set sum_clocks [get_pins $sums]
  set macro_inputs {}
  set parent_clocks {}
  foreach pin [dict get $members sram] {
    foreach input [get_pins -of_objects [$pin instance] -filter "direction == input"] {
      if {![get_property $input is_clock]} {
        lappend macro_inputs $input
      }
    }
    if {[string match parent_store/* [pin_name $pin]]} {
      lappend parent_clocks $pin
    }
  }
  set hist_inputs [get_ports -filter "direction == input" {hin_* hout_tready}]
  set hist_outputs [get_ports -filter "direction == output" {hout_* hin_tready}]
  set queries [list \
    "accumulate loop" [list [list -from $sum_clocks -to [data_pins $sum_clocks]]] \
    "ingress edge" [list [list -from [concat [get_ports -filter "direction == input" rec_*] [dict get $members ingress]]]] \
    "histogram port" [list [list -from [concat $hist_inputs [dict get $members hist_port]]] \
                        [list -to [concat $hist_outputs [data_pins [dict get $members hist_port]]]]] \
    "scanner and gain" [list [list -from [dict get $members scanner]] [list -to [data_pins [dict get $members scanner]]]] \
    "parent read" [list [list -from $parent_clocks]] \
    crossings [list [list -from [get_clocks clk] -to [get_clocks ring_clk]] [list -from [get_clocks ring_clk] -to [get_clocks clk]]] \
    "SRAM write" [list [list -to $macro_inputs]]]
  foreach {class searches} $queries {
    foreach search $searches {
      foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack {*}$search] {
        if {[path_class $path_end] ne $class} {
          continue
        }
        if {![dict exists $worst $class] || [ps [$path_end slack]] < [dict get $worst $class slack]} {
          dict set worst $class [path_record $path_end]
        }
        break
      }
    }
  }

  puts "ten worst setup endpoints at $corner, extracted"
  puts [format "%4s %9s  %-17s %s" rank "slack ps" class "startpoint -> endpoint"]
  set rank 0
  foreach entry $top {
    lassign $entry path class
    puts [format "%4d %9.1f  %-17s %s -> %s" [incr rank] [dict get $path slack] $class \
            [pin_name [dict get $path start]] [pin_name [dict get $path end]]]
  }
  puts ""
  puts "worst setup path of each class at $corner: the worst into any of the [dict size $seen] endpoints, or from"
  puts "the class's own start or end points"
  foreach class {"accumulate loop" "ingress edge" "histogram port" "scanner and gain" "parent read" crossings
                 "SRAM write" other} {
    if {![dict exists $worst $class]} {
      puts [format "%-17s no path" $class]
      continue
    }
    set path [dict get $worst $class]
    lassign [limit $path] reason figures
    set count [expr {[dict exists $in_top $class] ? [dict get $in_top $class] : 0}]
    puts [format "%-17s %9.1f ps  %d in the ten  %s -> %s" $class [dict get $path slack] $count \
            [pin_name [dict get $path start]] [pin_name [dict get $path end]]]
    puts "    limited by $reason"
    puts "    $figures"
  }
  puts ""
}

puts "timing_record: done, corner $corner"
