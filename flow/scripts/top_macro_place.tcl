set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set track_pitch [ord::dbu_to_microns [lindex [[$block findTrackGrid [[ord::get_db_tech] findLayer Metal3]] getGridPatternY 0] 2]]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

proc master_size { cell } {
  set master [[[ord::get_db_block] findInst [get_full_name $cell]] getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# PARTITIONS
# Band 0 at the south. A strip of rows west of the partitions holds the band input buffers. The pitch is the
# partition's height and the channel, rounded up to the Metal3 track pitch, so every copy keeps its edge pins on
# the top's tracks.
set partitions [lsort -dictionary [lmap cell [get_cells -filter "ref_name == gaillardia_band"] { get_full_name $cell }]]
if { [llength $partitions] != 4 } {
  utl::error FLW 10 "Expected four partitions, found [llength $partitions]"
}
lassign [master_size [get_cells [lindex $partitions 0]]] partition_width partition_height
set input_strip $::env(INPUT_STRIP)
set partition_pitch [expr { ceil(($partition_height + $::env(PARTITION_CHANNEL)) / $track_pitch) * $track_pitch }]
set partition_channel [expr { $partition_pitch - $partition_height }]

set index 0
foreach partition $partitions {
  place_macro -macro_name $partition \
    -location [list [expr { $core_left + $input_strip }] [expr { $core_bottom + $index * $partition_pitch }]] \
    -orientation R0
  incr index
}
set partition_right [expr { $core_left + $input_strip + $partition_width }]

# BANKS
# One column between the logic column and the east strip, centred on the core. The east strip has a fixed width,
# and the logic column takes what the partitions leave. Pair k holds banks 2k (u_bank_low) and 2k+1 (u_bank_high).
# The low bank is mirrored so that both face one pin channel, and the backs of neighbouring pairs stand one halo
# apart.
set banks [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist"]
if { [llength $banks] != 8 } {
  utl::error FLW 11 "Expected eight banks, found [llength $banks]"
}
lassign [master_size [lindex $banks 0]] bank_width bank_height
set pin_channel $::env(BANK_PIN_CHANNEL)
set back_gap $halo_y
set pair_pitch [expr { 2 * $bank_height + $pin_channel + $back_gap }]
set column_height [expr { 4 * $pair_pitch - $back_gap }]
set core_right [ord::dbu_to_microns [$core xMax]]
set column_left [expr { round(($core_right - $::env(EAST_STRIP) - $bank_width) / $site_width) * $site_width }]
set logic_width [expr { $column_left - $partition_right }]
set column_bottom [expr { round(($core_bottom + $core_top - $column_height) / 2.0 / $track_pitch) * $track_pitch }]

set pairs {}
foreach bank [lmap cell $banks { get_full_name $cell }] {
  lappend pairs [file dirname [file dirname $bank]]
}
set pairs [lsort -unique -dictionary $pairs]
set index 0
foreach pair $pairs {
  set pair_bottom [expr { $column_bottom + $index * $pair_pitch }]
  place_macro -macro_name $pair/u_bank_low/u_macro \
    -location [list $column_left $pair_bottom] \
    -orientation MX
  place_macro -macro_name $pair/u_bank_high/u_macro \
    -location [list $column_left [expr { $pair_bottom + $bank_height + $pin_channel }]] \
    -orientation R0
  incr index
}

# PARTITION CHANNELS
# The channels between partitions stay plain. Soft blockages admit only buffers.
for {set index 1} {$index < 4} {incr index} {
  set channel_top [expr { $core_bottom + $index * $partition_pitch }]
  set blockage [odb::dbBlockage_create $block \
    [ord::microns_to_dbu $core_left] [ord::microns_to_dbu [expr { $channel_top - $partition_channel }]] \
    [ord::microns_to_dbu [expr { $partition_right + $halo_x }]] [ord::microns_to_dbu $channel_top]]
  $blockage setSoft
}
utl::info FLW 13 "Partition channels [format %.2f $partition_channel] um, logic column [format %.2f $logic_width] um, bank column at x [format %.2f $column_left] um, y [format %.2f $column_bottom] um"
