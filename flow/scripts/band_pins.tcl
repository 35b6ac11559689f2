# Band inputs enter on the west edge below the FIFO SRAM, where their input registers sit.
# Outputs leave on the east edge, and so do configuration, control and clock, since the
# top's logic column lies east of the partitions.
set block [ord::get_db_block]
set sram [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_256x32_c2_bm_bist"]
set sram_bottom [ord::dbu_to_microns [[[$block findInst [get_full_name $sram]] getBBox] yMin]]

set west_names {}
set east_names {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if { [string match band_valid $name] || [string match band_data* $name] } {
    lappend west_names $name
  } else {
    lappend east_names $name
  }
}

# Pins keep clear of the corners
set corner 20.0
set die_height [ord::dbu_to_microns [[$block getDieArea] dy]]
set_io_pin_constraint -pin_names $west_names -region left:$corner-$sram_bottom
set_io_pin_constraint -pin_names $east_names -region right:$corner-[expr { $die_height - $corner }]
