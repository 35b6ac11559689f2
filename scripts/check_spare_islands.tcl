# SPARE ISLANDS
# Sourced by both floorplan checks after their scan section, with spare_islands_expected, spare_distance_limit (um,
# x plus y from a logic cell's centre to the nearest island's centre) and spare_logic_west (um; cells west of it are
# not held to the distance) set. The top's check on an ECO also sets spare_taken (each spare that the ECO's edit list
# takes, with its master) and spare_reference (the release's database, whose spares keep their masters and places).
if {![info exists spare_taken]} {
  set spare_taken [dict create]
}
set island_cells {
  flop0 sg13g2_sdfrbpq_1 flop1 sg13g2_sdfrbpq_1 tie_high sg13g2_tiehi tie_low0 sg13g2_tielo tie_low1 sg13g2_tielo
  inv0 sg13g2_inv_1 inv1 sg13g2_inv_1 nand0 sg13g2_nand2_1 nand1 sg13g2_nand2_1 nor0 sg13g2_nor2_1 nor1 sg13g2_nor2_1
  aoi sg13g2_a21oi_1 oai sg13g2_o21ai_1 xor sg13g2_xor2_1 xnor sg13g2_xnor2_1 buffer sg13g2_buf_1 driver sg13g2_buf_4
  tie_low2 sg13g2_tielo tie_low3 sg13g2_tielo
}

# COUNT AND MIX
set islands [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![string match spare_island_* $name] } {
    continue
  }
  if { ![regexp {^spare_island_(\d+)_(\w+)$} $name -> island role] } {
    fail "spare islands" "$name is in no island"
    continue
  }
  dict set islands $island $role $inst
}
if { [dict size $islands] != $spare_islands_expected } {
  fail "spare islands" "[dict size $islands] islands, the plan's $spare_islands_expected"
}
set spare_cells {}
dict for {island cells} $islands {
  dict for {role master} $island_cells {
    if { ![dict exists $cells $role] } {
      fail "spare islands" "island $island has no $role ($master)"
      continue
    }
    set inst [dict get $cells $role]
    set taken [dict exists $spare_taken [$inst getName]]
    lappend spare_cells $inst
    if { [[$inst getMaster] getName] ne $master } {
      fail "spare islands" "[$inst getName] is a [[$inst getMaster] getName], not $master"
    }
    if { $taken && [dict get $spare_taken [$inst getName]] ne $master } {
      fail "spare islands" "the edit list takes [$inst getName] as [dict get $spare_taken [$inst getName]], the island's $master"
    }
    if { [$inst getPlacementStatus] ni {FIRM LOCKED} } {
      fail "spare islands" "[$inst getName] is [$inst getPlacementStatus], not FIRM"
    }
    if { !$taken && ![string match sg13g2_sdf* $master] && ![$inst isDoNotTouch] } {
      fail "spare islands" "[$inst getName] is not dont_touch"
    }
  }
  foreach role [dict keys $cells] {
    if { ![dict exists $island_cells $role] } {
      fail "spare islands" "island $island holds [[dict get $cells $role] getName], which the plan's mix lacks"
    }
  }
}
set spare_names [lmap inst $spare_cells { $inst getName }]
foreach name [dict keys $spare_taken] {
  if { $name ni $spare_names } {
    fail "spare islands" "the edit list takes $name, which is in no island"
  }
}

# PLACES
# Each spare has the master, place and orientation that it has in the release's database
if { [info exists spare_reference] } {
  set reference_db [odb::dbDatabase_create]
  odb::read_db $reference_db $spare_reference
  set reference [[$reference_db getChip] getBlock]
  foreach inst $spare_cells {
    set released [$reference findInst [$inst getName]]
    if { $released eq "NULL" } {
      fail "spare islands" "[$inst getName] is not in [file tail $spare_reference]"
    } elseif { [[$released getMaster] getName] ne [[$inst getMaster] getName] } {
      fail "spare islands" "[$inst getName] is a [[$inst getMaster] getName], released as [[$released getMaster] getName]"
    } elseif { [$released getLocation] ne [$inst getLocation] || [$released getOrient] ne [$inst getOrient] } {
      lassign [$inst getLocation] x y
      lassign [$released getLocation] released_x released_y
      fail "spare islands" "[$inst getName] stands at [microns $x] [microns $y] [$inst getOrient], released at [microns $released_x] [microns $released_y] [$released getOrient]"
    }
  }
  odb::dbDatabase_destroy $reference_db
  puts "spare islands: [llength $spare_cells] spare cells against [file tail $spare_reference], [dict size $spare_taken] of them taken by the edit list"
}

# TIES AND CLOCK
# Every input but the clock from a tie cell of the same island, fanout 8 at most: resets high, all else low. A taken
# spare's inputs need only a driver, and its output may have loads.
dict for {island cells} $islands {
  dict for {role inst} $cells {
    set master [[$inst getMaster] getName]
    set taken [dict exists $spare_taken [$inst getName]]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if { [$iterm isOutputSignal] } {
        if { [string match sg13g2_tie* $master] } {
          if { $net eq "NULL" } {
            continue
          }
          if { [llength [$net getITerms]] - 1 > 8 } {
            fail "spare ties" "[$inst getName] drives [expr { [llength [$net getITerms]] - 1 }] pins, limit 8"
          }
          continue
        }
        set others [expr { $net eq "NULL" ? 0 : [llength [$net getITerms]] - 1 + [llength [$net getBTerms]] }]
        if { $others && !$taken } {
          fail "spare outputs" "[$inst getName]/$pin drives $others pins on [$net getName]"
        }
        continue
      }
      if { ![$iterm isInputSignal] } {
        continue
      }
      if { $pin eq "CLK" } {
        set found [origin $net]
        if { $found ne [$block findBTerm clk] } {
          fail "spare clock" "[$inst getName]/CLK is clocked from [describe $found], not clk"
        }
        continue
      }
      set want [expr { $pin eq "RESET_B" ? "sg13g2_tiehi" : "sg13g2_tielo" }]
      set tie [driver $net]
      if { $taken } {
        if { $tie eq "NULL" } {
          fail "spare taken" "[$inst getName]/$pin is on [expr { $net eq "NULL" ? "no net" : "[$net getName], which has no driver" }]"
        }
        continue
      }
      if { $tie eq "NULL" || [string match *dbBTerm* $tie] } {
        fail "spare ties" "[$inst getName]/$pin is driven by [describe $tie], not a $want of its island"
        continue
      }
      set tie_inst [$tie getInst]
      if { [[$tie_inst getMaster] getName] ne $want || ![string match "spare_island_${island}_tie_*" [$tie_inst getName]] } {
        fail "spare ties" "[$inst getName]/$pin is driven by [describe $tie], not a $want of its island"
      }
    }
  }
}

# SCAN
foreach inst $spare_cells {
  if { [dict exists $chained [$inst getName]] } {
    fail "spare scan" "[$inst getName] is on chain [dict get $chained [$inst getName]]"
  }
}

# DISTANCE
# From each logic cell's centre to the nearest island's centre, x plus y
set centres {}
dict for {island cells} $islands {
  set boxes [lmap inst [dict values $cells] { $inst getBBox }]
  set x [expr { ([tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] + [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]) / 2 }]
  set y [expr { ([tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] + [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]) / 2 }]
  lappend centres [list $x $y]
}
set west [ord::microns_to_dbu $spare_logic_west]
set farthest 0
set farthest_cell NULL
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isCore] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [string match spare_island_* [$inst getName]]
       || [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]] } {
    continue
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  if { $x < $west } {
    continue
  }
  incr logic_cells
  set nearest 1e18
  foreach centre $centres {
    set nearest [expr { min($nearest, abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])) }]
  }
  if { $nearest > $farthest } {
    set farthest $nearest
    set farthest_cell $inst
  }
}
if { ![llength $centres] || !$logic_cells } {
  fail "spare distance" "[llength $centres] islands and $logic_cells logic cells to measure"
} elseif { [ord::dbu_to_microns $farthest] > $spare_distance_limit } {
  fail "spare distance" "[$farthest_cell getName] lies [microns $farthest] um from the nearest island, limit $spare_distance_limit um"
} else {
  puts "spare islands: [dict size $islands] islands of [llength [dict keys $island_cells]] cells, every one of $logic_cells logic cells within [microns $farthest] um of one (limit $spare_distance_limit um)"
}
