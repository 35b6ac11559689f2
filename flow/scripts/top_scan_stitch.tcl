# Chains 16 to 18 take the clk flops and chain 19 the pclk flops, as the constraints time them. The chains
# are stitched on the first global placement, before the pins are placed, so the scan pins follow the chains.
# The read engine is moved into its region first, so that its registers are chained where they will lie.
set engine_region_mode strip
source [file join [file dirname [info script]] top_engine_region.tcl]
set block [ord::get_db_block]

# Each chain runs along 40 um columns from west to east, up one column and down the next
proc stitch_chain { chain flops } {
  set block [ord::get_db_block]
  set column_width [ord::microns_to_dbu 40.0]
  set columns [dict create]
  foreach inst $flops {
    lassign [$inst getLocation] x y
    dict lappend columns [expr { $x / $column_width }] [list $inst $y]
  }
  set order {}
  set upward 1
  foreach column [lsort -integer [dict keys $columns]] {
    foreach entry [lsort -integer [expr { $upward ? "-increasing" : "-decreasing" }] -index 1 [dict get $columns $column]] {
      lappend order [lindex $entry 0]
    }
    set upward [expr { !$upward }]
  }

  # A chain must not end on the first stage of a synchronizer
  if { [string match */meta* [[lindex $order end] getName]] } {
    set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
  }

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    if { [$output getNet] == "NULL" } {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set previous [$output getNet]
  }

  # The tie that held the output low goes, and the port joins the last flop
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$port getNet]
  $port disconnect
  if { [llength [$tie_net getBTerms]] == 0 } {
    foreach iterm [$tie_net getITerms] {
      if { [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]] } {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if { [llength [$tie_net getITerms]] == 0 } {
      odb::dbNet_destroy $tie_net
    }
  }
  $port connect $previous
  utl::info FLW 30 "Scan chain $chain: [llength $order] flops"
}

# FLOPS BY CLOCK
set apb_flops {}
foreach cell [all_registers -clock pclk -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if { [string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    lappend apb_flops $inst
  }
}
set sample_flops {}
foreach inst [$block getInsts] {
  if { [string match sg13g2_sdf* [[$inst getMaster] getName]] && [lsearch -exact $apb_flops $inst] < 0 } {
    lappend sample_flops $inst
  }
}

# STITCH
# The sample flops are cut into three chains of equal length, in column order
set sample_flops [lsort -command { apply { { a b } { expr { [lindex [$a getLocation] 0] - [lindex [$b getLocation] 0] } } } } $sample_flops]
set total [llength $sample_flops]
for {set index 0} {$index < 3} {incr index} {
  stitch_chain [expr { 16 + $index }] \
    [lrange $sample_flops [expr { $index * $total / 3 }] [expr { ($index + 1) * $total / 3 - 1 }]]
}
stitch_chain 19 $apb_flops
