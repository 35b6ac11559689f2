# Spare buffers on the floorplan filling another 30% of the core
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_ODB)
set floorplan [[$floorplan_db getChip] getBlock]
set buffer [$floorplan_db findMaster sg13g2_buf_16]
set core [$floorplan getCoreArea]
set count [expr {int(0.3 * [$core dx] * [$core dy] / ([$buffer getWidth] * [$buffer getHeight]))}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $floorplan $buffer "planted_spare_$index"
}
odb::write_db $floorplan_db $::env(FAULTY_FLOORPLAN_ODB)

read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set sram [lindex [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}] 0]
set sram_box [$sram getBBox]
set sram_x [$sram_box xMin]
set sram_y [$sram_box yMin]
set sram_east [$sram_box xMax]

# The SRAM mirrored, so that its pins face the core's edge
$sram setPlacementStatus PLACED
$sram setOrient MX
$sram setLocation $sram_x $sram_y
$sram setPlacementStatus LOCKED

# A row inside the SRAM's halo
set row [lindex [$block getRows] 0]
odb::dbRow_create $block planted_row [$row getSite] [expr {$sram_east + 480}] [expr {$sram_y - 3780}] R0 HORIZONTAL 10 [[$row getSite] getWidth]

# band_valid moved to the east edge
set die [$block getDieArea]
set pin [lindex [[$block findBTerm band_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
set y [$box yMin]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] $y [$die xMax] [expr {$y + $height}]

# One flop left out of shift, another cut from its chain
set flops [lmap inst [$block getInsts] {expr {[string match sg13g2_sdf* [[$inst getMaster] getName]] ? $inst : [continue]}}]
[[lindex $flops 0] findITerm SCE] disconnect
[[lindex $flops 1] findITerm SCD] disconnect

write_db $::env(FAULTY_ODB)

# Routing allowed up to TopMetal2
set input [open $::env(SETTINGS)]
set output [open $::env(FAULTY_SETTINGS) w]
foreach line [split [read $input] \n] {
  if {[string match MAX_ROUTING_LAYER:* $line]} {
    set line "MAX_ROUTING_LAYER: TopMetal2"
  }
  puts $output $line
}
close $input
close $output

# A square top
set input [open $::env(TOP_SETTINGS)]
set output [open $::env(FAULTY_TOP_SETTINGS) w]
foreach line [split [read $input] \n] {
  if {[regexp {^DIE_AREA: *([-0-9.]+) +([-0-9.]+) +([-0-9.]+) +([-0-9.]+)} $line -> x0 y0 x1 y1]} {
    set line "DIE_AREA: $x0 $y0 $x1 [expr {$y0 + $x1 - $x0}]"
  }
  puts $output $line
}
close $input
close $output
