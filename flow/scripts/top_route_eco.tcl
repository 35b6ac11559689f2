# ECO ON THE ROUTED DATABASE
# Extraction finds the last few misses that the estimates of the earlier stages hid. A copy of the routed database
# is extracted in a session of its own (top_route_eco_probe.tcl), since extraction drops the router's patches, and
# the cell changes it finds are made here: every other cell is locked, and only the nets whose pins changed are
# routed again, in this session, since a fresh one reads the router's pin patches back as diagonal wires (DRT-1010).
set block [ord::get_db_block]
set eco_dir $::env(RESULTS_DIR)

orfs_write_db $eco_dir/eco_probe.odb
exec openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit [file join [file dirname [info script]] top_route_eco_probe.tcl] \
  >@ stdout 2>@ stderr
file delete $eco_dir/eco_probe.odb

# CELL CHANGES
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

proc ::eco_resize {name cell} {
  set inst [get_cells $name]
  utl::info FLW 52 "$name: [get_property $inst ref_name] to $cell"
  replace_cell $inst [lindex [get_lib_cells */$cell] 0]
}

set stream [open $eco_dir/eco_changes.tcl]
set changes [string trim [read $stream]]
close $stream
global_route -start_incremental
eval $changes
utl::info FLW 53 "[llength [split $changes \n]] cells resized by the ECO"

# LEGALIZATION
# Only the resized cells move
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
# A net is routed again when one of its cells is resized or moved
set touched 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] == "NULL" } {
    continue
  }
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if { [dict get $masters $name] != [list [[[$iterm getInst] getMaster] getName] [[$iterm getInst] getLocation]] } {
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
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$::all_args
}
