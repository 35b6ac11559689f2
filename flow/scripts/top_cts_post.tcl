# BANK BRANCHES
# Each pair is clocked from the root through its own buffer in the middle of its pin channel, between the two
# clock pins, and one trunk buffer beside the column drives the four. The banks then see the clock ahead of
# their registers, which pays most of their input hold and gives the read path the same time back.
set block [ord::get_db_block]
set root [[$block findBTerm clk] getNet]
foreach iterm $::bank_clock_pins {
  $iterm connect $root
}
estimate_parasitics -placement

set pair_inputs {}
set column_left 1e12
set column_bottom 1e12
set column_top 0
foreach low_pin $::bank_clock_pins {
  set low_bank [$low_pin getInst]
  if { ![string match */u_bank_low/* [$low_bank getName]] } {
    continue
  }
  set pair [file dirname [file dirname [$low_bank getName]]]
  set high_bank [$block findInst $pair/u_bank_high/u_macro]
  lassign [$low_pin getAvgXY] found pin_x low_y
  lassign [[$high_bank findITerm A_CLK] getAvgXY] found pin_x high_y
  set column_left [expr { min($column_left, [[$low_bank getBBox] xMin]) }]
  set column_bottom [expr { min($column_bottom, [[$low_bank getBBox] yMin]) }]
  set column_top [expr { max($column_top, [[$high_bank getBBox] yMax]) }]

  set buffer_name [string map {/ _} $pair]_clock_buffer
  insert_buffer -buffer_cell sg13g2_buf_8 -net [$root getName] \
    -load_pins [list [get_pins [$low_bank getName]/A_CLK] [get_pins [$high_bank getName]/A_CLK]] \
    -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns [expr { ($low_y + $high_y) / 2 }]]] \
    -buffer_name $buffer_name -net_name [string map {/ _} $pair]_clock
  lappend pair_inputs [get_pins $buffer_name/A]
}

insert_buffer -buffer_cell sg13g2_buf_16 -net [$root getName] -load_pins $pair_inputs \
  -location [list [ord::dbu_to_microns [expr { $column_left - 20000 }]] [ord::dbu_to_microns [expr { ($column_bottom + $column_top) / 2 }]]] \
  -buffer_name bank_clock_trunk -net_name bank_clock
repair_clock_nets

# FENCES AGAIN
source [file join [file dirname [info script]] top_fences.tcl]
detailed_placement

# CONSTRAINTS AFTER THE TREE
# Port budgets now count from the registers' mean clock arrival
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement

# BANK ADVANCE
set register_pins [all_registers -edge_triggered -clock_pins]
set bank_pins [lmap iterm $::bank_clock_pins { get_pins [[$iterm getInst] getName]/A_CLK }]
foreach {corner side minimum} {slow max 0.85 fast min 0.35} {
  set total 0.0
  foreach pin $register_pins {
    set total [expr { $total + [get_property $pin arrival_${side}_rise] }]
  }
  set mean [expr { $total / [llength $register_pins] }]
  set least 1e9
  foreach pin $bank_pins {
    set least [expr { min($least, $mean - [get_property $pin arrival_${side}_rise]) }]
  }
  utl::info FLW 41 "Banks clocked at least [format %.3f $least] ns ahead of the registers' mean at $corner (plan: $minimum)"
}

# REPAIR
repair_timing_helper
source [file join [file dirname [info script]] top_fence_sides.tcl]
detailed_placement
global_connect
