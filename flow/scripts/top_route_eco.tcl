# ANTENNA MARGIN
# The 5% margin round that the partition runs (route_antennas.tcl) comes first, so the ECO below sees its diodes.
# Diodes on nets that reach a partition pin are counted, as the only antenna cells at the partition edge.
source [file join [file dirname [info script]] route_antennas.tcl]
set edge_diodes 0
set edge_nets 0
foreach net [[ord::get_db_block] getNets] {
  set at_edge 0
  set diodes 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$master getName] == "gaillardia_band" } {
      set at_edge 1
    } elseif { [string match sg13g2_antenna* [$master getName]] } {
      incr diodes
    }
  }
  if { $at_edge } {
    incr edge_nets
    incr edge_diodes $diodes
  }
}
utl::info FLW 114 "$edge_diodes antenna diodes on the $edge_nets nets that reach a partition pin"

# ECO ON THE ROUTED DATABASE
# Extraction finds the last few misses that the estimates of the earlier stages hid. A copy of the routed database
# is extracted in a session of its own (top_route_eco_probe.tcl), since extraction drops the router's patches, and
# the cell changes it finds are made here: every other cell is locked, and only the nets whose pins changed are
# routed again, in this session, since a fresh one reads the router's pin patches back as diagonal wires (DRT-1010).
# The router moves a few neighbours of the rerouted nets, which can take up to 40 ps of hold from them, so a second
# round looks for hold misses alone once the first round's nets are routed.
set ::eco_probe [file join [file dirname [info script]] top_route_eco_probe.tcl]

proc ::eco_resize {name cell} {
  set inst [get_cells $name]
  utl::info FLW 52 "$name: [get_property $inst ref_name] to $cell"
  replace_cell $inst [lindex [get_lib_cells */$cell] 0]
}

set ::hold_names 0
proc ::eco_hold_delay {name cell} {
  set pin [get_pins -quiet $name]
  if { $pin == "" } {
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  insert_buffer -buffer_cell [lindex [get_lib_cells */$cell] 0] -load_pins $pin \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name eco_hold_$::hold_names -net_name eco_hold_net_$::hold_names
  utl::info FLW 55 "$name: $cell ahead of it"
  incr ::hold_delays
  incr ::hold_names
}

proc ::eco_round {round} {
  set block [ord::get_db_block]
  set eco_dir $::env(RESULTS_DIR)
  orfs_write_db $eco_dir/eco_probe.odb
  exec env ECO_ROUND=$round openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit $::eco_probe >@ stdout 2>@ stderr
  file delete $eco_dir/eco_probe.odb

  # CELL CHANGES
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set stream [open $eco_dir/eco_changes_$round.tcl]
  set changes [string trim [read $stream]]
  close $stream
  set ::hold_delays 0
  if { $changes == "" } {
    utl::info FLW 53 "ECO round $round: no changes"
    return
  }
  global_route -start_incremental
  eval $changes
  utl::info FLW 53 "ECO round $round: [regexp -all -line {^eco_resize} $changes] cells resized and $::hold_delays hold delay cells added"

  # LEGALIZATION
  # Only the resized and added cells move
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] == "PLACED" && [dict exists $masters $name]
         && [lindex [dict get $masters $name] 0] == [[$inst getMaster] getName] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # ROUTING AGAIN
  # A net is routed again when one of its cells is resized, moved or added
  set touched 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getWire] == "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if { ![dict exists $masters $name]
           || [dict get $masters $name] != [list [[[$iterm getInst] getMaster] getName] [[$iterm getInst] getLocation]] } {
        odb::dbWire_destroy [$net getWire]
        incr touched
        break
      }
    }
  }
  utl::info FLW 51 "$touched nets routed again after the ECO"
  global_route -end_incremental
  detailed_route {*}$::all_args

  # Rerouted long nets can break the antenna rule again
  for {set pass 0} {$pass < 3 && [check_antennas]} {incr pass} {
    repair_antennas
    detailed_route {*}$::all_args
  }
}

::eco_round 1
::eco_round 2
