# ECO ON THE ROUTED DATABASE
# Extraction finds the last few misses that the estimates of the earlier stages hid. They are repaired here on
# the routed database: every cell that stays is locked, and only the nets whose pins changed are routed again.
# This runs in the routing session, since a fresh session reads the router's own pin patches back as diagonal
# wires (DRT-1010).
set block [ord::get_db_block]
set eco_dir $::env(RESULTS_DIR)

# EXTRACTION
# The kit's extraction rules are nominal, so the slow corner takes 1.12 times their capacitance and the fast
# corner 0.88 times, as sign-off does
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $eco_dir/eco_slow.spef
adjust_rc -cc_factor [expr { 0.88 / 1.12 }] -gndc_factor [expr { 0.88 / 1.12 }]
write_spef $eco_dir/eco_fast.spef
read_spef -corner slow $eco_dir/eco_slow.spef
read_spef -corner fast $eco_dir/eco_fast.spef

set ::clock_tree_built 1
source $::env(TOP_SDC)

proc ::eco_report {label} {
  utl::info FLW 50 "$label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_check_types -max_capacitance -max_slew -violators
}
::eco_report "Before the ECO"

# REPAIR
# The resizer neither repairs a clock gate's enable check nor trusts extracted parasitics for loads, so the ECO
# sizes by hand: the driver of each load within 10% of its limit, and every cell on each path with less than 0.1 ns
# of setup slack, move up one drive strength. Flat timing of the whole chip lost about 0.06 ns more on those paths. Hold is left to the resizer.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

proc ::upsize {inst_name} {
  set cell [get_property [get_cells $inst_name] ref_name]
  if { ![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $cell found function drive] } {
    return 0
  }
  foreach stronger {2 4 8 16} {
    if { $stronger > $drive && [llength [get_lib_cells -quiet */${function}_$stronger]] > 0 } {
      replace_cell [get_cells $inst_name] [lindex [get_lib_cells */${function}_$stronger] 0]
      utl::info FLW 52 "$inst_name: $cell to ${function}_$stronger"
      return 1
    }
  }
  return 0
}

proc ::find_pin {name} {
  set pin [get_pins -quiet $name]
  if { $pin == "" } {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  }
  return $pin
}

# Loads are judged on a copy of the slow parasitics with 10% more capacitance
adjust_rc -cc_factor [expr { 1.12 * 1.1 / 0.88 }] -gndc_factor [expr { 1.12 * 1.1 / 0.88 }]
write_spef $eco_dir/eco_margin.spef
read_spef -corner slow $eco_dir/eco_margin.spef
with_output_to_variable load_report { report_check_types -max_capacitance -violators }
read_spef -corner slow $eco_dir/eco_slow.spef
file delete $eco_dir/eco_margin.spef

global_route -start_incremental
set resized 0
foreach line [split $load_report "\n"] {
  if { ![string match *VIOLATED* $line] } {
    continue
  }
  set pin [::find_pin [lindex $line 0]]
  if { $pin == "" } {
    utl::error FLW 54 "ECO: no pin [lindex $line 0] from the capacitance report"
  }
  incr resized [::upsize [get_full_name [get_cells -of_objects $pin]]]
}
foreach path [find_timing_paths -path_delay max -group_path_count 50 -sort_by_slack -slack_max 0.1] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [get_property $pin direction] != "output" } {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if { [regexp {df|dl|lgcp|^RM_|^gaillardia} [get_property $cell ref_name]] || [regexp {clock|clkbuf|clkload} [get_full_name $cell]] } {
      continue
    }
    incr resized [::upsize [get_full_name $cell]]
  }
}
utl::info FLW 53 "$resized cells resized by the ECO"
if { [sta::worst_slack_cmd min] < 0 } {
  repair_timing -hold -hold_margin 0.02
}

# LEGALIZATION
# Only new and resized cells move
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
# A net is routed again when one of its cells is new, resized or moved
set touched 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] == "NULL" } {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if { ![dict exists $masters $name] || [dict get $masters $name] != [list [[$inst getMaster] getName] [$inst getLocation]] } {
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

# RESULT
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $eco_dir/eco_slow.spef
adjust_rc -cc_factor [expr { 0.88 / 1.12 }] -gndc_factor [expr { 0.88 / 1.12 }]
write_spef $eco_dir/eco_fast.spef
read_spef -corner slow $eco_dir/eco_slow.spef
read_spef -corner fast $eco_dir/eco_fast.spef
::eco_report "After the ECO"
file delete $eco_dir/eco_slow.spef $eco_dir/eco_fast.spef
