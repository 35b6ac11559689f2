# Faults in the islands of an ECO, planted from its edit list on a copy of its database: a spare that the list does
# not name with an input moved off its tie onto the first logic net that the list connects, the first spare that the
# list takes moved 10 um east, and the second left with its first input floating. The lines that the check must print
# go to EXPECTED.
read_db $::env(DATABASE)
set block [ord::get_db_block]

set taken {}
set logic_net NULL
set file [open $::env(ECO_EDIT_LIST)]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*take\s+(spare_island_\S+)\s} $line -> name]} {
    lappend taken $name
  }
  if {$logic_net eq "NULL" && [regexp {^\s*connect\s+\S+\s+\S+\s+(\S+)} $line -> name]} {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![string match spare_island_* $name] && [llength [$net getITerms]] > 1} {
      set logic_net $net
    }
  }
}
close $file
if {[llength $taken] < 2 || $logic_net eq "NULL"} {
  error "the edit list takes [llength $taken] spares and connects no net of the database"
}

proc release {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
}

proc tied_input {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" && $net ne "NULL" && [string match spare_island_*_tie_* [$net getName]]} {
      return $iterm
    }
  }
  return NULL
}

set expected {}

# Spare not named, in the island of the first taken spare
regexp {^(spare_island_\d+)_} [lindex $taken 0] -> island
set moved NULL
foreach inst [$block getInsts] {
  if {[string match ${island}_* [$inst getName]] && [$inst getName] ni $taken && ![string match *_tie_* [$inst getName]]} {
    set moved [tied_input $inst]
    if {$moved ne "NULL"} {
      break
    }
  }
}
if {$moved eq "NULL"} {
  error "$island has no free spare with a tied input"
}
set name "[[$moved getInst] getName]/[[$moved getMTerm] getName]"
release [$moved getInst]
$logic_net setDoNotTouch 0
$moved disconnect
$moved connect $logic_net
puts "planted: $name moved onto [$logic_net getName]"
lappend expected "^FAIL spare ties: $name is driven by "

# Taken spare moved
set inst [$block findInst [lindex $taken 0]]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + [ord::microns_to_dbu 10.0]}] $y
$inst setPlacementStatus FIRM
puts "planted: [$inst getName] moved 10 um east"
lappend expected "^FAIL spare islands: [$inst getName] stands at .* released at "

# Taken spare with a floating input
set inst [$block findInst [lindex $taken 1]]
set floating NULL
foreach iterm [$inst getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" && [$iterm getNet] ne "NULL"} {
    set floating $iterm
    break
  }
}
release $inst
set name "[$inst getName]/[[$floating getMTerm] getName]"
$floating disconnect
puts "planted: $name left floating"
lappend expected "^FAIL spare taken: $name is on no net"

write_db $::env(FAULTY_ODB)
set file [open $::env(EXPECTED) w]
puts $file [join $expected \n]
close $file
