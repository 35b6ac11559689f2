# Functional ECO on the release's routed top. The patched synthesis's cones come in from the edit list that
# top_eco_cones.py writes; every start cell keeps its place, and only the touched nets are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_DIR)/6_final.odb
read_sdc $::env(ECO_START_DIR)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set db [ord::get_db]
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# EDITS
set ::eco_nets [dict create]
set ::eco_cells {}
set ::eco_released {}
set ::eco_module ""

proc eco_module {path} {
  set modinst [[ord::get_db_block] findModInst $path]
  if { $modinst == "NULL" } {
    utl::error FLW 60 "ECO: no hierarchical instance $path"
  }
  set ::eco_module [$modinst getMaster]
}

# A net that the cones take from the release: the database net on the first of the given pins that still exists
proc eco_source {key args} {
  foreach {inst_name pin_name} [lrange $args 1 end] {
    set inst [[ord::get_db_block] findInst $inst_name]
    if { $inst == "NULL" } {
      continue
    }
    set iterm [$inst findITerm $pin_name]
    if { $iterm != "NULL" && [$iterm getNet] != "NULL" } {
      dict set ::eco_nets $key [$iterm getNet]
      return
    }
  }
  utl::error FLW 61 "ECO: no database net for $key"
}

proc eco_net {key name} {
  set block [ord::get_db_block]
  if { [$block findNet $name] != "NULL" } {
    utl::error FLW 62 "ECO: net $name exists already"
  }
  dict set ::eco_nets $key [odb::dbNet_create $block $name]
}

proc eco_cell {name master_name connections} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if { $master == "NULL" || [$block findInst $name] != "NULL" } {
    utl::error FLW 63 "ECO: cannot make $name of $master_name"
  }
  set inst [odb::dbInst_create $block $master $name 0 $::eco_module]
  foreach {pin_name key} $connections {
    [$inst findITerm $pin_name] connect [dict get $::eco_nets $key]
  }
  lappend ::eco_cells $inst
}

proc eco_endpoint {inst_name pin_name key} {
  set iterm [[[ord::get_db_block] findInst $inst_name] findITerm $pin_name]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $::eco_nets $key]
  lappend ::eco_released $old
  utl::info FLW 64 "$inst_name/$pin_name: from [$old getName] to [[dict get $::eco_nets $key] getName]"
}

global_route -start_incremental
source $::env(ECO_EDITS)
global_connect
utl::info FLW 65 "ECO: [llength $::eco_cells] cells added from the patched cones, [dict size $::eco_nets] nets used"

# DEAD LOGIC
# A released net that drives nothing any more goes, with its driver when that is plain logic, and so on back
# through the cone. Antenna diodes on a dead net go with it.
proc is_state {master} {
  return [regexp {dfrbp|dfrbpq|sdfrbp|sdfbbp|dllr|dlhq|dllq|dlhr|slgcp|sighold} [$master getName]]
}

set removed_cells {}
set removed_nets {}
set rerouted [dict create]
set worklist {}
foreach net $::eco_released {
  lappend worklist [$net getName]
}
while { [llength $worklist] > 0 } {
  set name [lindex $worklist 0]
  set worklist [lrange $worklist 1 end]
  set net [$block findNet $name]
  if { $net == "NULL" || [llength [$net getBTerms]] > 0 } {
    continue
  }
  set drivers {}
  set diodes {}
  set live 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] } {
      lappend drivers $inst
    } elseif { [[$inst getMaster] getType] == "CORE_ANTENNACELL" } {
      lappend diodes $inst
    } else {
      set live 1
    }
  }
  if { $live } {
    dict set rerouted $name 1
    continue
  }
  foreach inst $drivers {
    if { [$inst isBlock] || [is_state [$inst getMaster]] } {
      utl::error FLW 66 "ECO: [$inst getName] drives only the released net $name"
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        lappend worklist [[$iterm getNet] getName]
      }
    }
  }
  foreach inst [concat $drivers $diodes] {
    lappend removed_cells [$inst getName]
    odb::dbInst_destroy $inst
  }
  if { [llength [$net getITerms]] == 0 } {
    lappend removed_nets $name
    dict unset rerouted $name
    odb::dbNet_destroy $net
  }
}
utl::info FLW 67 "ECO: [llength $removed_cells] dead cells and [llength $removed_nets] nets removed"
foreach name $removed_cells {
  utl::info FLW 68 "removed $name"
}

# PLACEMENT
# Each new cell starts at the mean of the placed pins it connects to, and legalization then moves only the new
# cells, into sites freed of fill around them
for {set pass 0} {$pass < 6} {incr pass} {
  foreach inst $::eco_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net isSpecial] } {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if { $other_inst == $inst || ![$other_inst isPlaced] } {
          continue
        }
        lassign [$other getAvgXY] found x y
        if { $found } {
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if { [llength $xs] > 0 } {
      $inst setLocation [expr { int([tcl::mathop::+ {*}$xs] / [llength $xs]) }] \
        [expr { int([tcl::mathop::+ {*}$ys] / [llength $ys]) }]
      $inst setPlacementStatus PLACED
    }
  }
}
set unplaced {}
foreach inst $::eco_cells {
  if { ![$inst isPlaced] } {
    lappend unplaced [$inst getName]
  }
}
if { [llength $unplaced] > 0 } {
  utl::error FLW 69 "ECO: no placed neighbour for [join $unplaced {, }]"
}

# REPAIR OF THE NEW NETS
# The patched cones come from synthesis without fanout repair and add loads to release nets, so slew, capacitance and
# fanout are repaired on the nets that the ECO touched alone: every other net is held. Release cells stay free,
# since a buffer goes in by rewiring their input pins; the figures below count any that repair resized.
set touched [dict create]
foreach inst $::eco_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] 1
    }
  }
}
set held {}
foreach net [$block getNets] {
  if { ![$net isSpecial] && ![dict exists $touched [$net getName]] && ![dict exists $rerouted [$net getName]] } {
    $net setDoNotTouch 1
    lappend held $net
  }
}
estimate_parasitics -placement
repair_design
foreach object $held {
  $object setDoNotTouch 0
}
set new_cells {}
foreach inst [$block getInsts] {
  if { ![dict exists $start_cells [$inst getName]] } {
    lappend new_cells $inst
    if { ![$inst isPlaced] } {
      utl::error FLW 75 "ECO: repair left [$inst getName] unplaced"
    }
  }
}
utl::info FLW 76 "ECO: [expr { [llength $new_cells] - [llength $::eco_cells] }] cells added by repair"

set margin [ord::microns_to_dbu $::env(ECO_FILL_MARGIN)]
set boxes [lmap inst $new_cells { $inst getBBox }]
set x_low [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
set y_low [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
set x_high [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
set y_high [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
set window [list [expr { $x_low - $margin }] [expr { $y_low - $margin }] [expr { $x_high + $margin }] \
  [expr { $y_high + $margin }]]
lassign $window window_x_low window_y_low window_x_high window_y_high
set freed 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "CORE_SPACER" } {
    continue
  }
  set box [$inst getBBox]
  if { [$box xMax] > $window_x_low && [$box xMin] < $window_x_high
       && [$box yMax] > $window_y_low && [$box yMin] < $window_y_high } {
    odb::dbInst_destroy $inst
    incr freed
  }
}
utl::info FLW 70 "ECO: $freed fill cells taken out of\
  [ord::dbu_to_microns [expr { $window_x_high - $window_x_low }]] x [ord::dbu_to_microns [expr { $window_y_high - $window_y_low }]] um\
  around the new cells"

set locked {}
foreach inst [$block getInsts] {
  if { [dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING
# Every net of a new cell, and every release net that lost pins, is routed again
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set rerouted [$net getName] 1
    }
  }
}
foreach name [dict keys $rerouted] {
  set net [$block findNet $name]
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 71 "ECO: [dict size $rerouted] nets routed again"
global_route -end_incremental

set ::all_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$::all_args
for {set pass 0} {$pass < 3 && [check_antennas]} {incr pass} {
  repair_antennas
  detailed_route {*}$::all_args
}

# HOLD
# The release's probe extracts a copy of the routed database in a session of its own and lists each data pin under
# 20 ps of hold at fast. It runs in its second-round mode, which resizes nothing, since the ECO leaves the sizes of
# the release's cells alone. Each listed pin gets a delay cell, and the nets it touched are routed again.
set probe $::env(PROJECT_ROOT)/flow/scripts/top_route_eco_probe.tcl
set hold_cells 0
for {set round 1} {$round <= 2} {incr round} {
  orfs_write_db $::env(RESULTS_DIR)/eco_probe.odb
  exec env ECO_ROUND=2 openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit $probe >@ stdout 2>@ stderr
  file delete $::env(RESULTS_DIR)/eco_probe.odb
  set stream [open $::env(RESULTS_DIR)/eco_changes_2.tcl]
  set pins [lmap line [split [string trim [read $stream]] "\n"] { lindex $line 1 }]
  close $stream
  utl::info FLW 74 "ECO hold round $round: [llength $pins] data pins get a delay cell"
  if { [llength $pins] == 0 } {
    break
  }

  global_route -start_incremental
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if { $pin == "" } {
      set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -buffer_cell [lindex [get_lib_cells */sg13g2_dlygate4sd1_1] 0] -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name eco_hold_$hold_cells \
      -net_name eco_hold_net_$hold_cells
    incr hold_cells
  }
  set locked {}
  foreach inst [$block getInsts] {
    if { [dict exists $before [$inst getName]] && [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst [$block getInsts] {
    if { [dict exists $before [$inst getName]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route {*}$::all_args
  for {set pass 0} {$pass < 3 && [check_antennas]} {incr pass} {
    repair_antennas
    detailed_route {*}$::all_args
  }
}

# FILL
filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

# FIGURES
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [[$inst getMaster] getType] == "CORE_SPACER" } {
    continue
  }
  if { ![dict exists $start_cells $name] } {
    incr added
  } else {
    lassign [dict get $start_cells $name] master location
    if { $master != [[$inst getMaster] getName] } {
      incr resized
    }
    if { $location != [$inst getLocation] } {
      incr moved
      utl::warn FLW 72 "ECO: start cell $name moved"
    }
  }
}
utl::info FLW 73 "ECO: $added cells added, [llength $removed_cells] removed, $resized resized, $moved moved"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
foreach stage {6_1_fill 6_final} {
  file copy -force $::env(ECO_START_DIR)/6_final.sdc $::env(RESULTS_DIR)/$stage.sdc
}
