read_db $::env(DATABASE)
set lef $::env(LEF)
set supply_layer $::env(SUPPLY_LAYER)
set block [ord::get_db_block]

# ABSTRACT
# Pin shapes and obstructions by layer, from the LEF text
set stream [open $lef]
set pin ""
set section ""
set layer ""
set shapes [dict create]
set obstructions [dict create]
while { [gets $stream line] >= 0 } {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    PIN { set pin [lindex $words 1]; set section pin }
    OBS { set section obs }
    LAYER { set layer [lindex $words 1] }
    RECT - POLYGON {
      if { $section eq "pin" } {
        dict lappend shapes $pin $layer
      } elseif { $section eq "obs" } {
        dict incr obstructions $layer
      }
    }
    END {
      if { [lindex $words 1] eq $pin || ($section eq "obs" && [llength $words] == 1) } {
        set section ""
      }
    }
  }
}
close $stream

# PINS
set failures 0
set signals 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { ![dict exists $shapes $name] } {
    puts "FAIL: $name has no pin shape in $lef"
    incr failures
    continue
  }
  if { [$bterm getSigType] in {POWER GROUND} } {
    set count [llength [lsearch -all -exact [dict get $shapes $name] $supply_layer]]
    puts "SUPPLY $name: $count shapes on $supply_layer, [llength [dict get $shapes $name]] in all"
    if { $count == 0 } {
      puts "FAIL: supply pin $name has no shape on $supply_layer"
      incr failures
    }
  } else {
    incr signals
  }
}
if { [dict size $shapes] != [llength [$block getBTerms]] } {
  puts "FAIL: $lef has [dict size $shapes] pins for the database's [llength [$block getBTerms]] ports"
  incr failures
}
puts "PINS $signals signal pins of [llength [$block getBTerms]] ports, layers [lsort -unique [concat {*}[dict values $shapes]]]"

# OBSTRUCTIONS
# Every routing layer up to the supply pins' layer must be blocked
set tech [[ord::get_db] getTech]
set routing_layers {}
foreach layer [$tech getLayers] {
  if { [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= [[$tech findLayer $supply_layer] getRoutingLevel] } {
    lappend routing_layers [$layer getName]
  }
}
foreach layer $routing_layers {
  if { ![dict exists $obstructions $layer] } {
    puts "FAIL: no obstruction on $layer"
    incr failures
  }
}
puts "OBSTRUCTIONS [join [lmap layer $routing_layers { expr { [dict exists $obstructions $layer] ? "$layer [dict get $obstructions $layer]" : "$layer 0" } }] {, }]"

if { $failures > 0 } {
  puts "LEF FAIL: $lef"
  exit 1
}
puts "LEF PASS: $lef"
