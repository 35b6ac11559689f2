set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]

# WEST: BAND INPUTS
# Each band input sits on the die edge level with the partition pin that it feeds, so its wire is one
# straight Metal3 run. band_valid feeds all four and sits beside its pin on band 0.
foreach partition [lsort -dictionary [lmap cell [get_cells -filter "ref_name == gaillardia_band"] { get_full_name $cell }]] {
  set inst [$block findInst $partition]
  set partition_left [[$inst getBBox] xMin]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$iterm getBBox] == "NULL" } {
      continue
    }
    set box [$iterm getBBox]
    if { [$box xMin] != $partition_left } {
      continue
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getFirstPinPlacementStatus] != "NONE" } {
        continue
      }
      set y [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
      place_pin -pin_name [$bterm getName] -layer Metal3 -location [list 0.36 $y] -pin_size {0.72 0.2}
    }
  }
}

# RELEASED POSITIONS
# Every other pin stays where release 2.0's abstract has it, so the chip floorplan does not change
source $::env(TOP_PIN_POSITIONS)

# OTHER EDGES
# Readout, APB, clock, reset and test pins keep east of the partitions, over the logic and bank columns.
set partition_right 0
foreach partition [lmap cell [get_cells -filter "ref_name == gaillardia_band"] { get_full_name $cell }] {
  set partition_right [expr { max($partition_right, [ord::dbu_to_microns [[[$block findInst $partition] getBBox] xMax]]) }]
}
set bank_bottom 1e9
set bank_top 0
foreach bank [lmap cell [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist"] { get_full_name $cell }] {
  set box [[$block findInst $bank] getBBox]
  set bank_bottom [expr { min($bank_bottom, [ord::dbu_to_microns [$box yMin]]) }]
  set bank_top [expr { max($bank_top, [ord::dbu_to_microns [$box yMax]]) }]
}
set span_left [expr { $partition_right + 20.0 }]
set span_right [expr { $die_width - 20.0 }]

set east_names {}
set north_names {}
set south_names {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" || [$bterm getFirstPinPlacementStatus] != "NONE" } {
    continue
  }
  if { [string match out_* $name] || [string match trig_* $name] } {
    lappend east_names $name
  } elseif { [string match rd_* $name] } {
    lappend north_names $name
  } elseif { ![string match band* $name] } {
    lappend south_names $name
  }
}

# Regions for pins that the released positions leave free
if { [llength $east_names] > 0 } {
  set_io_pin_constraint -pin_names $east_names -region right:$bank_bottom-$bank_top
}
# The readout pins lie over the read engine's region east of the bank column (top_engine_region.tcl), so the
# port registers sit under them and rd_ready meets the queue control there
set engine_box [lindex [[$block findRegion read_engine] getBoundaries] 0]
set north_left [expr { [ord::dbu_to_microns [$engine_box xMin]] + 5.0 }]
set north_right [expr { min($span_right, [ord::dbu_to_microns [$engine_box xMax]] - 5.0) }]
if { [llength $north_names] > 0 } {
  set_io_pin_constraint -pin_names $north_names -region top:$north_left-$north_right
}
if { [llength $south_names] > 0 } {
  set_io_pin_constraint -pin_names $south_names -region bottom:$span_left-$span_right
}
