# Cells by unit in the database COUNT_DB: cells, flops, buffers and inverters, and area,
# as a reStructuredText table on standard output. A unit is the first level of the
# hierarchy, or the longest of the deeper instances listed in COUNT_SPLIT.
# openroad -exit -no_splash scripts/count_cells.tcl, with COUNT_DB set.
read_db $::env(COUNT_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set units [dict create]
set split [expr {[info exists ::env(COUNT_SPLIT)] ? $::env(COUNT_SPLIT) : {}}]
proc add {unit field amount} {
  global units
  if {![dict exists $units $unit $field]} {
    dict set units $unit $field 0
  }
  dict set units $unit $field [expr {[dict get $units $unit $field] + $amount}]
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $type]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "top level"}]
  foreach prefix $split {
    if {[string match $prefix/* $name] && [string length $prefix] > [string length $unit]} {
      set unit $prefix
    }
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    add $unit macros 1
    add $unit macro_area $area
    continue
  }
  add $unit cells 1
  add $unit area $area
  if {[regexp {^(DFF|SDF|DHL|DLL)} $type]} {
    add $unit flops 1
  }
  if {[regexp {^(BUF|INV|HB)} $type]} {
    add $unit repeaters 1
  }
}

set rows {}
set totals [dict create cells 0 flops 0 repeaters 0 area 0 macros 0 macro_area 0]
foreach unit [lsort -dictionary [dict keys $units]] {
  set row [list $unit]
  foreach field {cells flops repeaters area macros} {
    set value [expr {[dict exists $units $unit $field] ? [dict get $units $unit $field] : 0}]
    lappend row [expr {$field eq "area" ? [format %.1f $value] : $value}]
    dict set totals $field [expr {[dict get $totals $field] + $value}]
  }
  if {[dict exists $units $unit macro_area]} {
    dict set totals macro_area [expr {[dict get $totals macro_area] + [dict get $units $unit macro_area]}]
  }
  lappend rows $row
}
lappend rows [list total [dict get $totals cells] [dict get $totals flops] [dict get $totals repeaters] \
  [format %.1f [dict get $totals area]] [dict get $totals macros]]

puts ".. list-table::"
puts "   :header-rows: 1"
puts ""
puts "   * - Unit"
puts "     - Cells"
puts "     - Flops"
puts "     - Buffers and inverters"
puts "     - Cell area (um2)"
puts "     - Macros"
foreach row $rows {
  puts "   * - ``[lindex $row 0]``"
  foreach value [lrange $row 1 end] {
    puts "     - $value"
  }
}
puts ""
puts [format "Macro area %.1f um2." [dict get $totals macro_area]]
