# Canonical order of the cells and nets that a repair step adds.
#
# The resizer numbers the cells and nets that it adds in the order in which it visits
# endpoints, and among endpoints of equal slack that order follows heap addresses. Two
# runs of the tree stage from one placed database gave the same hold cells at the same
# places under other names and object numbers; the router visits nets in object order,
# so the routes, the extracted timing and the hand-off views then differed from run to
# run (runs/eco_skip.rst, Repeatability).
#
# canonical_begin notes the cells and nets that exist. canonical_end, once the new cells
# are legally placed, takes the cells and nets added since, removes them and makes them
# again in the order of their places: the same masters, places, modules and connections,
# the same set of names and of object numbers, but each name and number given by place
# rather than by visit order.

proc canonical_begin {} {
  set block [ord::get_db_block]
  set ::canonical_insts {}
  foreach inst [$block getInsts] {
    dict set ::canonical_insts [$inst getName] 1
  }
  set ::canonical_nets {}
  foreach net [$block getNets] {
    dict set ::canonical_nets [$net getName] 1
  }
}

proc canonical_pending {} {
  return [info exists ::canonical_insts]
}

# prefix and number of a name that ends in digits, or the name and -1
proc canonical_split {name} {
  if {[regexp {^(.*?)([0-9]+)$} $name -> prefix number]} {
    return [list $prefix [scan $number %d]]
  }
  return [list $name -1]
}

# New names for objects in canonical order: within each prefix, the numbers that the
# prefix's names carried, in ascending order. A name without a number keeps itself.
proc canonical_names {names} {
  set numbers {}
  foreach name $names {
    lassign [canonical_split $name] prefix number
    if {$number >= 0} {
      dict lappend numbers $prefix $number
    }
  }
  dict for {prefix list} $numbers {
    dict set numbers $prefix [lsort -integer $list]
  }
  set result {}
  foreach name $names {
    lassign [canonical_split $name] prefix number
    if {$number < 0} {
      lappend result $name
      continue
    }
    set list [dict get $numbers $prefix]
    lappend result $prefix[lindex $list 0]
    dict set numbers $prefix [lrange $list 1 end]
  }
  return $result
}

proc canonical_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc canonical_end {label} {
  if {![canonical_pending]} {
    return
  }
  set block [ord::get_db_block]

  set new_insts {}
  foreach inst [$block getInsts] {
    if {![dict exists $::canonical_insts [$inst getName]]} {
      lappend new_insts $inst
    }
  }
  set new_nets {}
  foreach net [$block getNets] {
    if {![dict exists $::canonical_nets [$net getName]]} {
      lappend new_nets $net
    }
  }
  unset ::canonical_insts ::canonical_nets
  if {[llength $new_insts] == 0 && [llength $new_nets] == 0} {
    utl::info FLW 975 "$label: no cell or net added."
    return
  }
  set is_new_net {}
  foreach net $new_nets {
    dict set is_new_net [$net getName] 1
  }

  # Cells by place; the master and the old name without its number break a tie of place,
  # which a legal placement does not have. Any tie left is reported.
  set keyed {}
  foreach inst $new_insts {
    lassign [$inst getLocation] x y
    lassign [canonical_split [$inst getName]] prefix
    lappend keyed [list [format %012d%012d $y $x] [[$inst getMaster] getName] $prefix $inst]
  }
  set keyed [lsort -index 0 [lsort -index 1 [lsort -index 2 $keyed]]]
  set ties 0
  for {set i 1} {$i < [llength $keyed]} {incr i} {
    if {[lrange [lindex $keyed $i] 0 2] eq [lrange [lindex $keyed [expr {$i - 1}]] 0 2]} {
      incr ties
    }
  }
  if {$ties} {
    utl::warn FLW 976 "$label: $ties added cells share a place with another; their order is not canonical."
  }
  set order {}
  foreach entry $keyed {
    lappend order [lindex $entry 3]
  }
  set rank {}
  set index 0
  foreach inst $order {
    dict set rank [$inst getName] $index
    incr index
  }

  # Nets by their driver: an added cell's pin by the cell's rank, an old cell's pin or a
  # port by name; a net without a driver by its sorted pins.
  set keyed {}
  foreach net $new_nets {
    set key ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst_name [[$iterm getInst] getName]
        if {[dict exists $rank $inst_name]} {
          set key [format "0 %08d %s" [dict get $rank $inst_name] [[$iterm getMTerm] getName]]
        } else {
          set key "1 [canonical_pin_name $iterm]"
        }
        break
      }
    }
    if {$key eq ""} {
      set pins {}
      foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
      }
      foreach iterm [$net getITerms] {
        set inst_name [[$iterm getInst] getName]
        if {[dict exists $rank $inst_name]} {
          lappend pins [format "%08d/%s" [dict get $rank $inst_name] [[$iterm getMTerm] getName]]
        } else {
          lappend pins [canonical_pin_name $iterm]
        }
      }
      set key "2 [lsort $pins]"
    }
    lappend keyed [list $key $net]
  }
  set net_order {}
  foreach entry [lsort -index 0 $keyed] {
    lappend net_order [lindex $entry 1]
  }

  # What each object is and what it connects to, by name.
  set inst_data {}
  foreach inst $order {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend pins [list [[$iterm getMTerm] getName] [$net getName]]
      }
    }
    lassign [$inst getLocation] x y
    lappend inst_data [list [$inst getName] [$inst getMaster] [$inst getModule] $x $y \
      [$inst getOrient] [$inst getPlacementStatus] [$inst getSourceType] [$inst isDoNotTouch] $pins]
  }
  set net_data {}
  foreach net $net_order {
    set old_pins {}
    foreach iterm [$net getITerms] {
      if {![dict exists $rank [[$iterm getInst] getName]]} {
        lappend old_pins [canonical_pin_name $iterm]
      }
    }
    set ports {}
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    lappend net_data [list [$net getName] [$net getSigType] [$net getWireType] \
      [$net isDoNotTouch] [lsort $old_pins] [lsort $ports]]
  }

  # Removed in ascending object number, so that the free numbers come back the same way
  # whatever order the repair made them in.
  foreach inst [lsort -command canonical_by_id $new_insts] {
    odb::dbInst_destroy $inst
  }
  foreach net [lsort -command canonical_by_id $new_nets] {
    odb::dbNet_destroy $net
  }

  set net_names {}
  foreach entry $net_data {
    lappend net_names [lindex $entry 0]
  }
  set new_net_names [canonical_names $net_names]
  set rename {}
  foreach entry $net_data new_name $new_net_names {
    lassign $entry old_name sig_type wire_type dont_touch old_pins ports
    if {[$block findNet $new_name] ne "NULL"} {
      utl::error FLW 977 "$label: net name $new_name is taken."
    }
    set net [odb::dbNet_create $block $new_name]
    $net setSigType $sig_type
    $net setWireType $wire_type
    if {$dont_touch} {
      $net setDoNotTouch 1
    }
    dict set rename $old_name $new_name
    foreach port $ports {
      [$block findBTerm $port] connect $net
    }
    foreach pin $old_pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      [$inst findITerm [string range $pin [expr {$slash + 1}] end]] connect $net
    }
  }

  set inst_names {}
  foreach entry $inst_data {
    lappend inst_names [lindex $entry 0]
  }
  set renamed 0
  foreach entry $inst_data new_name [canonical_names $inst_names] {
    lassign $entry old_name master module x y orient status source dont_touch pins
    if {[$block findInst $new_name] ne "NULL"} {
      utl::error FLW 978 "$label: cell name $new_name is taken."
    }
    set inst [odb::dbInst_create $block $master $new_name 0 $module]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    $inst setSourceType $source
    if {$dont_touch} {
      $inst setDoNotTouch 1
    }
    foreach pin $pins {
      lassign $pin mterm net_name
      if {[dict exists $rename $net_name]} {
        set net_name [dict get $rename $net_name]
      }
      [$inst findITerm $mterm] connect [$block findNet $net_name]
    }
    if {$new_name ne $old_name} {
      incr renamed
    }
  }
  utl::info FLW 979 "$label: [llength $inst_data] added cells and [llength $net_data] added nets made again in order of place, $renamed cells renamed, $ties ties."
}

proc canonical_by_id {a b} {
  return [expr {[$a getId] - [$b getId]}]
}
