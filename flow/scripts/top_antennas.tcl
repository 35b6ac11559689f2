# PARTITION BOUNDARY ANTENNAS
# The partition's abstract carries no antenna values, so nets across its edge pass every check here while the
# stricter reading of the kit's deck found 72 gates over the limit on them. Every long net across the edge gets an
# antenna diode beside the partition pin that it enters by, and beside each gate far from the pin that a partition
# output drives. Nets under 100 um stay as they are.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set reach [ord::microns_to_dbu 100]
set ::antenna_count 0

proc ::place_diode {block diode net x y} {
  set inst [odb::dbInst_create $block $diode boundary_antenna_$::antenna_count]
  incr ::antenna_count
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

proc ::net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set bbox [$bterm getBBox]
    lappend xs [$bbox xMin]
    lappend ys [$bbox yMin]
  }
  return [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
}

foreach partition [$block getInsts] {
  if { [[$partition getMaster] getName] != "gaillardia_band" } {
    continue
  }
  set box [$partition getBBox]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net isSpecial] || [$net getSigType] == "CLOCK" || [$iterm getBBox] == "NULL" } {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    if { [$iterm isInputSignal] } {
      if { [::net_span $net] < $reach } {
        continue
      }
      if { $pin_x - [$box xMin] < [$box xMax] - $pin_x } {
        set x [expr { [$box xMin] - [ord::microns_to_dbu 14] }]
      } else {
        set x [expr { [$box xMax] + [ord::microns_to_dbu 4] }]
      }
      ::place_diode $block $diode $net $x $pin_y
    } elseif { [$iterm isOutputSignal] } {
      foreach sink [$net getITerms] {
        set sink_inst [$sink getInst]
        if { $sink_inst == $partition || ![$sink isInputSignal] || [[$sink_inst getMaster] isBlock] } {
          continue
        }
        lassign [$sink getAvgXY] found x y
        if { abs($x - $pin_x) + abs($y - $pin_y) < $reach } {
          continue
        }
        ::place_diode $block $diode $net $x $y
      }
    }
  }
}
utl::info FLW 60 "$::antenna_count antenna diodes at the partition boundary"
detailed_placement
global_connect
