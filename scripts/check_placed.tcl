read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set faults 0

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "FAIL: macro $name is [$inst getPlacementStatus], not fixed"
    incr faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "FAIL: macro $name lies outside the core"
    incr faults
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    puts "FAIL: macro $name is off the manufacturing grid at $x $y"
    incr faults
  }
  # A turned macro needs R90 symmetry in its LEF, a mirrored one X or Y
  set orient [$inst getOrient]
  set allowed [dict create R0 1 R180 [expr {[$master getSymmetryX] && [$master getSymmetryY]}] \
    MX [$master getSymmetryX] MY [$master getSymmetryY] R90 [$master getSymmetryR90] R270 [$master getSymmetryR90] \
    MXR90 [$master getSymmetryR90] MYR90 [$master getSymmetryR90]]
  if {![dict get $allowed $orient]} {
    puts "FAIL: macro $name has orientation $orient, which its LEF does not allow"
    incr faults
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "FAIL: macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      incr faults
    }
  }
}

# SUPPLIES
set supply_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supply_nets $net
  }
}
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$open_pins < 10} {
        puts "FAIL: [$inst getName]/[[$iterm getMTerm] getName] is on no $type net"
      }
      incr open_pins
    }
  }
}
if {$open_pins} {
  puts "FAIL: $open_pins supply pins are on no supply net"
  incr faults
}
if {![llength $supply_nets]} {
  puts "FAIL: the block has no supply net"
  incr faults
}
foreach net $supply_nets {
  set name [$net getName]
  if {![llength [$net getBTerms]]} {
    puts "FAIL: supply net $name has no pin"
    incr faults
  }
  if {![llength [$net getSWires]]} {
    puts "FAIL: supply net $name has no grid"
    incr faults
  }
  # Cells are not legalized yet, so only the grid and the macros are traced
  if {[catch {check_power_grid -net $name -floorplanning} message]} {
    puts "FAIL: supply net $name: $message"
    incr faults
  }
}

if {$faults} {
  puts "FAIL: $faults faults in [file tail $::env(PLACED_ODB)]"
  exit 1
}
puts "PASS: [llength $macros] macros placed legally and [llength $supply_nets] supply nets connected in [file tail $::env(PLACED_ODB)]"
