# The FIFO SRAM sits in the north-west corner of the core, flush with both edges. In R0 its pins run along its
# south edge, facing the input registers and the rest of the logic to the south and east.
set core [[ord::get_db_block] getCoreArea]
set sram [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_256x32_c2_bm_bist"]
if { [llength $sram] != 1 } {
  utl::error FLW 1 "Expected one FIFO SRAM, found [llength $sram]"
}
set master [[[ord::get_db_block] findInst [get_full_name $sram]] getMaster]
set sram_height [ord::dbu_to_microns [$master getHeight]]

place_macro -macro_name [get_full_name $sram] \
  -location [list [ord::dbu_to_microns [$core xMin]] [expr { [ord::dbu_to_microns [$core yMax]] - $sram_height }]] \
  -orientation R0
