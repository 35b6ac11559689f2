# READ ENGINE REGION
# The read engine (u_acq/u_read) takes its lines from the bank pairs' channels, which open east and west alike,
# and hands them to the readout pins. Its control (the queue pointers, the entry and port clock gates) answers
# rd_ready in the same cycle. Placed freely on this outline, global placement splits it across the bank column:
# the low readout bits and rd_ready go to the logic column and the high bits east, so rd_ready's cone crosses
# the column twice. The engine is therefore held in the rows east of the bank column, and its readout pins lie
# above it (top_pins.tcl).
#
# On the first global placement (mode strip) the region is the whole east strip. The global placer counts some
# 180,000 um2 of fixed area in any region, so it diverges in a smaller one (GPL-0301, GPL-0305 over the top pair
# or the two upper pairs). Held in the whole strip, the engine sat halfway down it, 900 um from rd_ready, so after
# global placement (mode north) it moves north as it lies until its highest cell meets the core's top edge, and the
# region shrinks to the rows it then covers. After the tree the region is made again over the engine as it stands.
set block [ord::get_db_block]

set column_right 0
foreach bank [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist"] {
  set column_right [expr { max($column_right, [[[$block findInst [get_full_name $bank]] getBBox] xMax]) }]
}

# East strip from the rows east of the bank column to the core's top edge, where the rows north of the banks
# run the core's width
set strip_left 1e12
set strip_right 0
set strip_bottom 1e12
set row_bottoms {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_bottoms [$box yMin]
  if { [$box xMin] < $column_right } {
    continue
  }
  set strip_left [expr { min($strip_left, [$box xMin]) }]
  set strip_right [expr { max($strip_right, [$box xMax]) }]
  set strip_bottom [expr { min($strip_bottom, [$box yMin]) }]
}
if { $strip_right == 0 } {
  utl::error FLW 30 "No rows east of the bank column for the read engine"
}
set strip_top [[$block getCoreArea] yMax]

set members {}
foreach inst [$block getInsts] {
  if { [string match u_acq/u_read/* [$inst getName]] && ![$inst isBlock] && ![$inst isFixed] } {
    lappend members $inst
  }
}

# The region's floor is kept on the block, since the fences are taken down for the tree
set floor [odb::dbIntProperty_find $block read_engine_floor]
set region [$block findRegion read_engine]
if { $engine_region_mode == "north" && $region != "NULL" } {
  set row_box [[lindex [$block getRows] 0] getBBox]
  set row_height [expr { [$row_box yMax] - [$row_box yMin] }]
  set engine_top 0
  foreach inst $members {
    set engine_top [expr { max($engine_top, [[$inst getBBox] yMax]) }]
  }
  set shift [expr { (($strip_top - $engine_top) / $row_height) * $row_height }]
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  set engine_bottom $strip_top
  foreach inst $members {
    lassign [$inst getLocation] x y
    $inst setLocation $x [expr { $y + $shift }]
    set engine_bottom [expr { min($engine_bottom, $y + $shift) }]
  }
  set strip_bottom [tcl::mathfunc::max $strip_bottom {*}[lmap bottom $row_bottoms { expr { $bottom <= $engine_bottom ? $bottom : 0 } }]]
  $floor setValue $strip_bottom
  utl::info FLW 32 [format "Read engine moved %.2f um north" [ord::dbu_to_microns $shift]]
} elseif { $engine_region_mode == "north" } {
  # After the tree: every cell standing in the region's rows, the tree's buffers and the cells that joined the
  # engine beside the bank column included, and not the buffers that repair put on the engine's nets elsewhere
  set strip_bottom [$floor getValue]
  set members {}
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    if { ![$inst isBlock] && ![$inst isFixed] && $x >= $strip_left && $y >= $strip_bottom } {
      lappend members $inst
    }
  }
} elseif { $floor == "NULL" } {
  odb::dbIntProperty_create $block read_engine_floor $strip_bottom
} else {
  $floor setValue $strip_bottom
}

set region [odb::dbRegion_create $block read_engine]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $strip_left $strip_bottom $strip_right $strip_top
set group [odb::dbGroup_create $region read_engine]
set moved 0
foreach inst $members {
  $group addInst $inst
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  set new_x [expr { min(max($x, $strip_left), $strip_right - [$master getWidth]) }]
  set new_y [expr { min(max($y, $strip_bottom), $strip_top - [$master getHeight]) }]
  if { $new_x != $x || $new_y != $y } {
    $inst setLocation $new_x $new_y
    incr moved
  }
}
utl::info FLW 31 [format "Region read_engine %.2f %.2f %.2f %.2f holds %d cells of u_acq/u_read (%d moved in)" \
  [ord::dbu_to_microns $strip_left] [ord::dbu_to_microns $strip_bottom] [ord::dbu_to_microns $strip_right] \
  [ord::dbu_to_microns $strip_top] [llength [$group getInsts]] $moved]
