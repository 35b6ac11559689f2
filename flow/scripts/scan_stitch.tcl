# Chains are stitched on the global placement, before the pins are placed, and balanced to one flop.
# The core is cut into one horizontal strip a chain, from the south. Each chain runs west through the upper half
# of its strip and back east through the lower half, so that it starts and ends on the east edge.
set block [ord::get_db_block]
set column_width [ord::microns_to_dbu 20.0]

proc serpentine { flops column_width westward } {
  set columns [dict create]
  foreach flop $flops {
    dict lappend columns [expr { [lindex $flop 1] / $column_width }] $flop
  }
  set order {}
  set upward 1
  foreach column [lsort -integer [expr { $westward ? "-decreasing" : "-increasing" }] [dict keys $columns]] {
    lappend order {*}[lsort -integer [expr { $upward ? "-increasing" : "-decreasing" }] -index 2 [dict get $columns $column]]
    set upward [expr { !$upward }]
  }
  return $order
}

# SCAN PORTS
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
if {!$chains} {
  utl::error FLW 20 "No scan_in ports"
}

# FLOPS BY LOCATION
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 2 $flops]
set total [llength $flops]

# STITCH
set first 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set last [expr { ($chain + 1) * $total / $chains }]
  set strip [lrange $flops $first [expr { $last - 1 }]]
  set half [expr { [llength $strip] / 2 }]
  set order [concat [serpentine [lrange $strip $half end] $column_width 1] [serpentine [lrange $strip 0 [expr { $half - 1 }]] $column_width 0]]
  set first $last

  # A chain must not end on the first stage of a synchronizer
  if {[string match *meta* [[lindex $order end 0] getName]]} {
    set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
  }

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set previous_xy {}
  foreach flop $order {
    lassign $flop inst x y
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
    if {[llength $previous_xy]} {
      set length [expr { $length + abs($x - [lindex $previous_xy 0]) + abs($y - [lindex $previous_xy 1]) }]
    }
    set previous_xy [list $x $y]
  }

  # The tie that held the output low goes, and the port joins the last flop
  set output [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$output getNet]
  $output disconnect
  foreach iterm [$tie_net getITerms] {
    set driver [$iterm getInst]
    if {![string match sg13g2_tie* [[$driver getMaster] getName]]} {
      utl::error FLW 21 "scan_out\[$chain\] is driven by [$driver getName], not by a tie"
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $tie_net
  $output connect $previous
  puts "Scan chain $chain: [llength $order] flops, [format %.0f [ord::dbu_to_microns $length]] um between flops"
}
