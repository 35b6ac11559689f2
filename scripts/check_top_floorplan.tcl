read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
set faults [dict create]

# The first ten faults of each kind are printed, and all are counted
proc fail {target message} {
  global faults
  dict incr faults $target
  if {[dict get $faults $target] <= 10} {
    puts "FAIL $target: $message"
  }
}

proc microns {dbu} {
  format %.2f [ord::dbu_to_microns $dbu]
}

# FLOW SETTINGS
# Lines as the flow's print- targets write them: NAME: VALUE
set settings [dict create]
set file [open $::env(SETTINGS)]
foreach line [split [read $file] \n] {
  if {[regexp {^([A-Z_]+): ?(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $file
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_PLACE_HALO} {
  if {![dict exists $settings $name] || [dict get $settings $name] eq ""} {
    fail settings "$name is not set"
    dict set settings $name ""
  }
}
set channel_limit [ord::microns_to_dbu 40.0]

# PARTITIONS AND BANKS
proc find_macros {block} {
  set partitions {}
  set banks {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "gaillardia_band"} {
      lappend partitions $inst
    } elseif {[$master isBlock]} {
      lappend banks $inst
    }
  }
  list [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $partitions] $banks
}

lassign [find_macros $block] partitions banks
if {[llength $partitions] != 4} {
  fail stack "expected four partitions, found [llength $partitions]"
}
if {[llength $banks] != 8 || [llength [lsearch -all -not -exact [lmap bank $banks {[$bank getMaster] getName}] RM_IHPSG13_1P_512x64_c2_bm_bist]]} {
  fail bank "expected eight RM_IHPSG13_1P_512x64_c2_bm_bist banks, found [join [lsort -unique [lmap bank $banks {[$bank getMaster] getName}]] {, }] in [llength $banks] macros"
}

# UTILIZATION
# The plan's definition: the top's own cells and the banks over the core less the partitions and their channels,
# on the floorplan after scan replacement. A channel spans the gap between two partitions from the core's west
# edge to one halo east of them, as its placement blockage does.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_ODB)
set floorplan [[$floorplan_db getChip] getBlock]
lassign [find_macros $floorplan] floorplan_partitions floorplan_banks
set halo_x [lindex [dict get $settings MACRO_PLACE_HALO] 0]
if {![string is double -strict $halo_x] || $halo_x < 0} {
  fail settings "MACRO_PLACE_HALO is '[dict get $settings MACRO_PLACE_HALO]', not a width"
  set halo_x 0
}
set halo_x [ord::microns_to_dbu $halo_x]
set floorplan_core [$floorplan getCoreArea]
set cells 0.0
set bank_area 0.0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
    set cells [expr {$cells + $area}]
  } elseif {[$master isBlock] && $inst ni $floorplan_partitions} {
    set bank_area [expr {$bank_area + $area}]
  }
}
set partition_area 0.0
set channel_area 0.0
set previous NULL
foreach partition $floorplan_partitions {
  set box [$partition getBBox]
  set partition_area [expr {$partition_area + double([$box getDX]) * [$box getDY]}]
  if {$previous ne "NULL"} {
    set below [$previous getBBox]
    set gap [expr {[$box yMin] - [$below yMax]}]
    set east [expr {max([$box xMax], [$below xMax]) + $halo_x}]
    if {$gap > 0} {
      set channel_area [expr {$channel_area + double($gap) * ($east - [$floorplan_core xMin])}]
    }
  }
  set previous $partition
}
set left [expr {double([$floorplan_core dx]) * [$floorplan_core dy] - $partition_area - $channel_area}]
set target 50.0
set tolerance 2.0
set square_microns [expr {pow([$floorplan getDbUnitsPerMicron], 2)}]
# The spare islands come after global placement, so their cells are counted from the placed database
set spares 0.0
foreach inst [$block getInsts] {
  if {[string match spare_island_* [$inst getName]]} {
    set spares [expr {$spares + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
  }
}
set utilization [expr {100.0 * ($cells + $spares + $bank_area) / $left}]
set figures "cells [format %.0f [expr {$cells / $square_microns}]] um2, spare islands [format %.0f [expr {$spares / $square_microns}]] um2, banks [format %.0f [expr {$bank_area / $square_microns}]] um2, core left [format %.0f [expr {$left / $square_microns}]] um2, [format %.1f [expr {100.0 * ($cells + $bank_area) / $left}]]% without the islands"
if {abs($utilization - $target) > $tolerance} {
  fail utilization "[format %.1f $utilization]% in [file tail $::env(FLOORPLAN_ODB)] ($figures), target $target% within $tolerance"
} else {
  puts "utilization [format %.1f $utilization]% in [file tail $::env(FLOORPLAN_ODB)] ($figures), target $target%"
}

# PARTITION STACK
# Band 0 at the south, each partition level with the one below, plain channels of at most 40 um,
# and no wider strip than a channel between the stack and the core's west and south edges
set index 0
set previous NULL
foreach partition $partitions {
  set name [$partition getName]
  set box [$partition getBBox]
  if {![string match "*u_band$index" $name]} {
    fail stack "$name is partition [expr {$index + 1}] from the south, where u_band$index belongs"
  }
  if {[$partition getOrient] ne "R0"} {
    fail stack "$name is in [$partition getOrient], not R0"
  }
  if {$previous eq "NULL"} {
    if {[$box xMin] - [$core xMin] > $channel_limit} {
      fail stack "$name lies [microns [expr {[$box xMin] - [$core xMin]}]] um east of the core's west edge"
    }
    if {[$box yMin] - [$core yMin] > $channel_limit} {
      fail stack "$name lies [microns [expr {[$box yMin] - [$core yMin]}]] um north of the core's south edge"
    }
  } else {
    set below [$previous getBBox]
    if {[$box xMin] != [$below xMin]} {
      fail stack "$name starts at x [microns [$box xMin]] um, [$previous getName] at [microns [$below xMin]] um"
    }
    set gap [expr {[$box yMin] - [$below yMax]}]
    if {$gap < 0 || $gap > $channel_limit} {
      fail channel "[microns $gap] um between [$previous getName] and $name, limit 40 um"
    } else {
      puts "channel [microns $gap] um between [$previous getName] and $name"
    }
  }
  set previous $partition
  incr index
}

# BANK PAIRS
# The low bank of a pair is mirrored and lies under the high bank, so that both face one shared pin channel
proc pin_centre_y {inst} {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {!$count} {
    return ""
  }
  expr {$sum / $count}
}

set pairs [dict create]
foreach bank $banks {
  if {[regexp {^(.*)/u_bank_(low|high)/} [$bank getName] -> pair side]} {
    dict set pairs $pair $side $bank
  } else {
    fail bank "[$bank getName] is in no bank pair"
  }
}
set column_x [lsort -unique [lmap bank $banks {[$bank getBBox] xMin}]]
if {[llength $column_x] > 1} {
  fail bank "the banks stand in [llength $column_x] columns"
}
dict for {pair sides} $pairs {
  if {![dict exists $sides low] || ![dict exists $sides high]} {
    fail bank "$pair has no [expr {[dict exists $sides low] ? "high" : "low"}] bank"
    continue
  }
  set low [dict get $sides low]
  set high [dict get $sides high]
  set low_box [$low getBBox]
  set high_box [$high getBBox]
  set channel [expr {[$high_box yMin] - [$low_box yMax]}]
  if {$channel <= 0} {
    fail bank "the low bank of $pair is not under its high bank"
    continue
  }
  if {[$low getOrient] ne "MX"} {
    fail bank "[$low getName] is in [$low getOrient], not MX"
  }
  foreach bank [list $low $high] facing {north south} {
    set pin_y [pin_centre_y $bank]
    set box [$bank getBBox]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {$pin_y eq ""} {
      fail bank "[$bank getName] has no signal pins"
    } elseif {($facing eq "north") != ($pin_y > $centre_y)} {
      fail bank "[$bank getName] in [$bank getOrient] has its pins away from the pin channel of $pair"
    }
  }
  puts "bank pair $pair: low [$low getOrient], high [$high getOrient], pin channel [microns $channel] um"
}

# PIN SIDES
# Band inputs on the west edge beside their own partition (band_valid beside band 0), the stream and trigger east,
# the readout port north, and APB, clock, reset and test controls south
set layer_min [$tech findLayer [dict get $settings MIN_ROUTING_LAYER]]
set layer_max [$tech findLayer [dict get $settings MAX_ROUTING_LAYER]]
set top_layer [$tech findLayer TopMetal1]
set power_layer [$tech findLayer TopMetal2]
if {$layer_max eq "NULL" || $layer_max ne $top_layer} {
  fail "routing layers" "MAX_ROUTING_LAYER is '[dict get $settings MAX_ROUTING_LAYER]', the plan's top routes signals up to TopMetal1"
}
if {$layer_min eq "NULL" || [$layer_min getRoutingLevel] > [[$tech findLayer Metal2] getRoutingLevel]} {
  fail "routing layers" "MIN_ROUTING_LAYER is '[dict get $settings MIN_ROUTING_LAYER]', above Metal2"
}
set sides [dict create west 0 east 0 north 0 south 0]
set bands [dict create]
foreach partition $partitions {
  if {[regexp {u_band(\d)$} [$partition getName] -> band]} {
    dict set bands $band $partition
  }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail "pin side" "$name has no pin"
    continue
  }
  set beside ""
  set band ""
  if {$name eq "band_valid"} {
    set band 0
  } else {
    regexp {^band(\d)_data} $name -> band
  }
  if {$band ne ""} {
    set side west
    if {[dict exists $bands $band]} {
      set beside [dict get $bands $band]
    } else {
      fail "pin side" "$name has no partition u_band$band"
    }
  } elseif {[string match out_* $name] || [string match trig_* $name]} {
    set side east
  } elseif {[string match rd_* $name]} {
    set side north
  } else {
    set side south
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer_min ne "NULL" && $layer_max ne "NULL" && ([$layer getRoutingLevel] < [$layer_min getRoutingLevel] || [$layer getRoutingLevel] > [$layer_max getRoutingLevel])} {
        fail "routing layers" "pin $name is on [$layer getName], outside the routing layers"
      }
      switch $side {
        west {set on_side [expr {[$box xMin] == [$die xMin]}]}
        east {set on_side [expr {[$box xMax] == [$die xMax]}]}
        north {set on_side [expr {[$box yMax] == [$die yMax]}]}
        south {set on_side [expr {[$box yMin] == [$die yMin]}]}
      }
      if {!$on_side} {
        fail "pin side" "$name at [microns [$box xMin]] [microns [$box yMin]] is not on the $side edge"
      } elseif {$beside ne ""} {
        set span [$beside getBBox]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$pin_y < [$span yMin] || $pin_y > [$span yMax]} {
          fail "pin side" "$name at y [microns $pin_y] is not beside [$beside getName]"
        }
      }
    }
  }
  dict incr sides $side
}
puts "signal ports by edge: [join [lmap {side count} $sides {list $side $count}] {, }]"

# RELEASED PINS
# Every pin that the released list places stays at its position, so the chip floorplan does not change
if { [info exists ::env(PIN_POSITIONS)] } {
  set listed 0
  set file [open $::env(PIN_POSITIONS)]
  while { [gets $file line] >= 0 } {
    if { ![regexp {^place_pin -pin_name (\S+) -layer (\S+) -location \{(\S+) (\S+)\}} $line -> name layer x y] } {
      continue
    }
    incr listed
    set bterm [$block findBTerm $name]
    set found 0
    if { $bterm != "NULL" } {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          set centre_x [microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
          set centre_y [microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
          if { [[$box getTechLayer] getName] == $layer && abs($centre_x - $x) < 0.005 && abs($centre_y - $y) < 0.005 } {
            set found 1
          }
        }
      }
    }
    if { !$found } {
      fail "released pins" "$name is not on $layer at $x $y"
    }
  }
  close $file
  if { $listed == 0 } {
    fail "released pins" "no pin read from $::env(PIN_POSITIONS)"
  }
  puts "released pins: $listed listed"
}

# POWER LAYER
# TopMetal2 carries the top's supply straps and nothing else
set power_shapes 0
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne $power_layer} continue
      if {$supply} {
        incr power_shapes
      } else {
        fail "routing layers" "signal net [$net getName] has a special wire on TopMetal2"
      }
    }
  }
}
if {!$power_shapes} {
  fail "routing layers" "the power grid has no TopMetal2 straps"
}

# SCAN
# Every top flop is a scan flop shifted by scan_en. Chains 0 to 15 pass through one partition each, chain n
# through scan_in[n mod 4] of u_band(n/4), and chains 16 to 19 hold the top's flops, the last one on pclk.
proc driver {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Buffers and clock gates pass a signal on, so the search goes back through them to a flop, a partition or a port
proc origin {net} {
  set through {sg13g2_buf_* sg13g2_dlygate* sg13g2_slgcp_* sg13g2_lgcp_*}
  for {set depth 0} {$depth < 64} {incr depth} {
    set found [driver $net]
    if {$found eq "NULL" || [string match *dbBTerm* $found]} {
      return $found
    }
    set inst [$found getInst]
    set master [[$inst getMaster] getName]
    set passed 0
    foreach pattern $through {
      if {[string match $pattern $master]} {
        set passed 1
      }
    }
    if {!$passed} {
      return $found
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    set net [$input getNet]
  }
  return NULL
}

proc describe {found} {
  if {$found eq "NULL"} {
    return "nothing"
  }
  if {[string match *dbBTerm* $found]} {
    return "port [$found getName]"
  }
  return "[[$found getInst] getName]/[[$found getMTerm] getName]"
}

set flops [lmap inst [$block getInsts] {expr {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]] && ![string match spare_island_* [$inst getName]] ? $inst : [continue]}}]
foreach flop $flops {
  if {![string match sg13g2_sdf* [[$flop getMaster] getName]]} {
    fail scan "[$flop getName] is a plain [[$flop getMaster] getName]"
  }
}

set scan_enable [$block findBTerm scan_en]
foreach flop $flops {
  set enable [$flop findITerm SCE]
  if {$enable eq "NULL"} continue
  set found [origin [$enable getNet]]
  if {$found ne $scan_enable} {
    fail scan "[$flop getName]/SCE is driven by [describe $found], not scan_en"
  }
}
foreach partition $partitions {
  set found [origin [[$partition findITerm scan_en] getNet]]
  if {$found ne $scan_enable} {
    fail scan "[$partition getName]/scan_en is driven by [describe $found], not scan_en"
  }
}

set chained [dict create]
set lengths {}
set chain 0
while {[$block findBTerm "scan_out\[$chain\]"] ne "NULL"} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  if {$input eq "NULL"} {
    fail scan "scan_out\[$chain\] has no scan_in\[$chain\]"
  }
  set found [origin [$output getNet]]
  set length 0
  set roots {}
  set through {}
  while {1} {
    if {$found eq $input} {
      break
    }
    if {$found ne "NULL" && ![string match *dbBTerm* $found] && [[$found getInst] getMaster] ne "NULL" && [[[$found getInst] getMaster] getName] eq "gaillardia_band"} {
      set partition [$found getInst]
      if {![regexp {^scan_out\[(\d+)\]$} [[$found getMTerm] getName] -> pin]} {
        fail scan "chain $chain meets [describe $found], not a partition scan output"
        break
      }
      lappend through "[$partition getName] chain $pin"
      set found [origin [[$partition findITerm "scan_in\[$pin\]"] getNet]]
      continue
    }
    if {$found eq "NULL" || [string match *dbBTerm* $found] || [[$found getMTerm] getName] ni {Q Q_N} || ![string match sg13g2_sdf* [[[$found getInst] getMaster] getName]]} {
      fail scan "chain $chain is broken after $length flops from its end, at [describe $found]"
      break
    }
    set flop [$found getInst]
    if {[dict exists $chained [$flop getName]]} {
      fail scan "chain $chain meets [$flop getName] twice"
      break
    }
    dict set chained [$flop getName] $chain
    incr length
    set root [origin [[$flop findITerm CLK] getNet]]
    if {$root ni $roots} {
      lappend roots $root
    }
    set found [origin [[$flop findITerm SCD] getNet]]
  }
  if {$chain < 16} {
    set expected "u_band[expr {$chain / 4}] chain [expr {$chain % 4}]"
    if {[llength $through] != 1 || ![string match "*$expected" [lindex $through 0]] || $length} {
      fail scan "chain $chain passes [expr {[llength $through] ? [join $through {, }] : "no partition"}] and $length top flops, expected $expected alone"
    }
    puts "scan chain $chain: [join $through {, }]"
  } else {
    set clock [expr {$chain == 19 ? "pclk" : "clk"}]
    if {[llength $roots] > 1 || ([llength $roots] && [lindex $roots 0] ne [$block findBTerm $clock])} {
      fail scan "chain $chain takes clocks from [join [lmap root $roots {describe $root}] {, }], not $clock alone"
    }
    if {[llength $through]} {
      fail scan "chain $chain passes [join $through {, }]"
    }
    if {$chain < 19} {
      lappend lengths $length
    }
    puts "scan chain $chain: $length flops"
  }
  incr chain
}
if {$chain != 20} {
  fail scan "the top has $chain scan_out ports, not 20"
}
set scan_flops [llength [lsearch -all -glob [lmap flop $flops {[$flop getMaster] getName}] sg13g2_sdf*]]
set chained_flops [llength [lsearch -all -not -glob [dict keys $chained] spare_island_*]]
if {$chained_flops != $scan_flops} {
  fail scan "[expr {$scan_flops - $chained_flops}] of $scan_flops scan flops are on no chain"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail scan "the sample chains of $lengths flops are not balanced to one flop"
}

# SPARE ISLANDS
# The band input buffers in the strip west of the partitions are not held to the distance
set spare_islands_expected 45
set spare_distance_limit 240
set spare_logic_west [expr {[llength $partitions] ? [ord::dbu_to_microns [[[lindex $partitions 0] getBBox] xMin]] : 0}]

# On an ECO, the spares that its edit list takes, held to their places in the release's database
set spare_taken [dict create]
if {[info exists ::env(ECO_EDIT_LIST)] && $::env(ECO_EDIT_LIST) ne ""} {
  if {[catch {open $::env(ECO_EDIT_LIST)} file]} {
    fail settings "cannot read the edit list $::env(ECO_EDIT_LIST)"
  } else {
    foreach line [split [read $file] \n] {
      if {[regexp {^\s*take\s+(spare_island_\S+)\s+(\S+)} $line -> name master]} {
        dict set spare_taken [string map {\\ ""} $name] $master
      }
    }
    close $file
  }
  if {![info exists ::env(SPARE_REFERENCE)] || ![file exists $::env(SPARE_REFERENCE)]} {
    fail settings "no release database (SPARE_REFERENCE) to hold the taken spares' places to"
  } else {
    set spare_reference $::env(SPARE_REFERENCE)
  }
  puts "spare islands: $::env(ECO_EDIT_LIST) takes [join [dict keys $spare_taken] {, }]"
}
source [file join [file dirname [info script]] check_spare_islands.tcl]

if {[dict size $faults]} {
  dict for {target count} $faults {
    puts "FAIL: $count $target faults"
  }
  puts "FAIL: [file tail $::env(PLACED_ODB)] of the top misses the floorplan and scan targets"
  exit 1
}
puts "PASS: [file tail $::env(PLACED_ODB)] of the top meets the floorplan and scan targets"
