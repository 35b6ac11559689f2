# PARTITION BOUNDARY ANTENNAS
# Some of the partition's Metal3 pins reach their driver and antenna diode only through Metal4 or Metal5, while
# the abstract gives that diffusion area at the pin, so the top's check takes every top wire from such a pin as
# protected. The strict reading of the kit's deck counts the wires on each layer below the first one that reaches
# a diffusion, and finds long Metal2 to Metal4 runs between a pin and a top gate over the limit. Each top gate that
# a partition output drives from 100 um or more away gets its own diode beside it, and so does each partition input
# whose net reaches that far, beside its pin outside the edge. 100 um of a 0.2 um wire is the limit of the smallest
# input gate.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set reach [ord::microns_to_dbu 100]
set ::boundary_diodes 0

proc ::boundary_diode {block diode net x y} {
  set inst [odb::dbInst_create $block $diode boundary_antenna_$::boundary_diodes]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr ::boundary_diodes
}

foreach partition [$block getInsts] {
  if { [[$partition getMaster] getName] != "gaillardia_band" } {
    continue
  }
  set box [$partition getBBox]
  foreach pin [$partition getITerms] {
    set net [$pin getNet]
    if { $net == "NULL" || [$net isSpecial] || [$net getSigType] != "SIGNAL" } {
      continue
    }
    lassign [$pin getAvgXY] found pin_x pin_y
    set span 0
    foreach iterm [$net getITerms] {
      if { [$iterm getInst] == $partition } {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
      set span [expr { max($span, $distance) }]
      if { [$pin isOutputSignal] && [$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]
           && $distance >= $reach } {
        ::boundary_diode $block $diode $net $x $y
      }
    }
    if { [$pin isInputSignal] && $span >= $reach } {
      if { $pin_x < ([$box xMin] + [$box xMax]) / 2 } {
        set x [expr { [$box xMin] - [$diode getWidth] }]
      } else {
        set x [$box xMax]
      }
      ::boundary_diode $block $diode $net $x $pin_y
    }
  }
}
if { $::boundary_diodes == 0 } {
  utl::error FLW 81 "No antenna diodes placed at the partition boundary"
}
utl::info FLW 80 "$::boundary_diodes antenna diodes on nets across the partition edge"
detailed_placement
check_placement -verbose
global_connect
