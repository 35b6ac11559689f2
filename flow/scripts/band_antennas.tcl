# PIN ANTENNA DIODES
# The top's wires join the partition's through its pins, and neither level's antenna repair sees the other's metal
# or gates: the stricter reading of the kit's antenna deck found gates over the limit on nets across the edge that
# both levels' checks passed. Each signal pin's net gets the kit's antenna diode beside the pin inside the core, so
# every net across the edge carries its own protection whatever the top routes onto it. The partition's abstract
# gives the pins these diodes' diffusion area (band_views.tcl).
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set core [$block getCoreArea]
set inset [ord::microns_to_dbu 2]
set count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$net isSpecial] || [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
    continue
  }
  set pin [$bterm getBBox]
  set x [expr { max([$core xMin] + $inset, min([$core xMax] - $inset - [$diode getWidth], ([$pin xMin] + [$pin xMax]) / 2)) }]
  set y [expr { max([$core yMin], min([$core yMax] - [$diode getHeight], ([$pin yMin] + [$pin yMax]) / 2)) }]
  set inst [odb::dbInst_create $block $diode pin_antenna_$count]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr count
}
if { $count == 0 } {
  utl::error FLW 70 "No pin antenna diodes placed"
}
utl::info FLW 71 "$count antenna diodes beside the partition's pins"
detailed_placement
check_placement -verbose
global_connect
