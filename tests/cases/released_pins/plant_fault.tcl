# PLANTED FAULT: A RELEASED PIN MOVED
# clk moves 10 um east along the south edge.
read_db $::env(FAULTY_ODB)
set block [ord::get_db_block]

foreach pin [[$block findBTerm clk] getBPins] {
  foreach box [$pin getBoxes] {
    set layer [$box getTechLayer]
    set x_min [expr { [$box xMin] + 10 * [$block getDbUnitsPerMicron] }]
    set x_max [expr { [$box xMax] + 10 * [$block getDbUnitsPerMicron] }]
    set y_min [$box yMin]
    set y_max [$box yMax]
  }
  odb::dbBox_destroy $box
  odb::dbBox_create $pin $layer $x_min $y_min $x_max $y_max
}
write_db $::env(FAULTY_ODB)
