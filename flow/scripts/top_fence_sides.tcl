# CELLS ON THE WRONG SIDE
# Global placement knows no fences and repair places its buffers freely, so a pair's cells can lie outside
# its channel and other cells inside it, further than detailed placement moves a cell. Each is first put on
# the nearest edge of its side.
set block [ord::get_db_block]

# Buffers, inverters and delay cells that repair or the clock tree put in a channel serve its pins, so they
# join the channel's group
foreach inst [$block getInsts] {
  if { [$inst getGroup] != "NULL" || [$inst isFixed] } {
    continue
  }
  if { ![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]] } {
    continue
  }
  lassign [$inst getLocation] x y
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    if { $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax] } {
      [lindex [$region getGroups] 0] addInst $inst
    }
  }
}

foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set members [$region getRegionInsts]
  foreach group [$region getGroups] {
    set members [concat $members [$group getInsts]]
  }
  foreach inst $members {
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    set x [expr { min(max($x, [$box xMin]), [$box xMax] - [$master getWidth]) }]
    set y [expr { min(max($y, [$box yMin]), [$box yMax] - [$master getHeight]) }]
    $inst setLocation $x $y
  }
}

# The bank column has no rows but its fenced channels, so every other cell over it goes to its nearer side. The
# legalizer keeps every cell outside a group out of the read engine's region east of the top pairs, so a cell put
# beside the region joins the engine's group. Sent west instead, the write buffers at the banks' east ends drove
# 800 um of the channel (A_DIN slew 1.04 ns at sign-off). Such a cell goes to the region's west edge, since the
# banks' halo east of the column holds no rows: the legalizer finds no site for a group's cell off its rows and then
# packs the whole group against the region's edges (a tree buffer above pair 3's channel moved 2,257 cells of the
# read engine by up to 449 um, with release 2.0's pin positions).
set engine_group NULL
set engine [$block findRegion read_engine]
if { $engine != "NULL" } {
  set engine_box [lindex [$engine getBoundaries] 0]
  set engine_group [lindex [$engine getGroups] 0]
}
set column_left 1e12
set column_right 0
set column_bottom 1e12
set column_top 0
foreach bank [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist"] {
  set box [[$block findInst [get_full_name $bank]] getBBox]
  set column_left [expr { min($column_left, [$box xMin]) }]
  set column_right [expr { max($column_right, [$box xMax]) }]
  set column_bottom [expr { min($column_bottom, [$box yMin]) }]
  set column_top [expr { max($column_top, [$box yMax]) }]
}

foreach inst [$block getInsts] {
  if { [$inst getGroup] != "NULL" || [$inst isFixed] } {
    continue
  }
  lassign [$inst getLocation] x y
  if { $x + [[$inst getMaster] getWidth] > $column_left && $x < $column_right && $y >= $column_bottom && $y < $column_top } {
    if { $x - $column_left < $column_right - $x } {
      $inst setLocation [expr { $column_left - [[$inst getMaster] getWidth] }] $y
    } else {
      $inst setLocation $column_right $y
      if { $engine_group != "NULL" && $y + [[$inst getMaster] getHeight] > [$engine_box yMin] && $y < [$engine_box yMax] } {
        $engine_group addInst $inst
        set master [$inst getMaster]
        $inst setLocation [expr { max($column_right, [$engine_box xMin]) }] \
          [expr { min(max($y, [$engine_box yMin]), [$engine_box yMax] - [$master getHeight]) }]
      }
    }
  }
}
