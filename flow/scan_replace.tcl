# Scan flops: every DFFHQN becomes the SDFH of the same drive and Vt, with its scan enable
# on scan_en. execute_dft_plan and scan_replace misbehave on this kit, so the swap is done
# here in odb. The chains are stitched after global placement; until then SI stays open.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 911 "scan_en drives nothing, so the scan flops have no enable to connect."
}

set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set nets [lmap pin {D CLK QN} {[$inst findITerm $pin] getNet}]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  foreach pin {D CLK QN} net $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
utl::info FLW 912 "Replaced $swapped flops by scan flops."

# Flops of other kinds have no scan twin; the floorplan check lists them.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
    utl::warn FLW 913 "[$inst getName] ($master) has no scan twin and stays off the chains."
  }
}
