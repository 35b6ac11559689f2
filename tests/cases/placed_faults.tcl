read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
global_connect

# One macro pushed past the core's west edge
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [$inst getOrigin] x y
    $inst setPlacementStatus PLACED
    $inst setOrigin [expr {[[$block getCoreArea] xMin] - 1003}] $y
    $inst setPlacementStatus LOCKED
    break
  }
}

# One cell's ground pin left open
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm VSS]
  if {$iterm ne "NULL"} {
    $iterm disconnect
    break
  }
}

write_db $::env(FAULTY_ODB)

# Outputs left without delays, and a delay on a port that does not exist
set file [open $::env(SDC)]
set lines [split [read $file] \n]
close $file
set file [open $::env(FAULTY_SDC) w]
foreach line $lines {
  if {![string match {set_output_delay*$top_outputs} $line]} {
    puts $file $line
  }
}
puts $file {set_input_delay 1.0 -clock clk [get_ports band_strobe]}
close $file
