# Prints the [power] feed points of the top for sign-off: both ends of every TopMetal2 strap that spans the die,
# 3 um inside the west and east die edges, where the chip's supply reaches the block. Shorter TopMetal2 pieces
# are fed through the grid.
read_db $::env(TOP_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set inset [ord::microns_to_dbu 3.0]

foreach net_name {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] != "TopMetal2" } {
        continue
      }
      if { [$box xMin] > [$die xMin] + $inset || [$box xMax] < [$die xMax] - $inset } {
        continue
      }
      set y [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
      lappend points [format {["TopMetal2", %.2f, %.2f]} [ord::dbu_to_microns [expr { [$die xMin] + $inset }]] $y]
      lappend points [format {["TopMetal2", %.2f, %.2f]} [ord::dbu_to_microns [expr { [$die xMax] - $inset }]] $y]
    }
  }
  if { [llength $points] == 0 } {
    puts stderr "FAIL: $net_name has no TopMetal2 strap"
    exit 1
  }
  puts "sources.$net_name = \["
  foreach point $points {
    puts "  $point,"
  }
  puts "\]"
}
