# Bit 0's net moved from the tie that drives it to its open partner. On the ECO this puts the bit back on its
# tielo, the value before the metal revision; on the release it puts the bit on its tiehi.
read_db $::env(DATABASE)
set block [ord::get_db_block]

proc output_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

set driver NULL
set partner NULL
foreach inst [$block getInsts] {
  if { [string first "u_regs/revision\\\[0\\\].u_tie/" [$inst getName]] != 0 } {
    continue
  }
  set net [[output_of $inst] getNet]
  if { $net != "NULL" && [llength [$net getITerms]] > 1 } {
    set driver $inst
  } else {
    set partner $inst
  }
}
if { $driver == "NULL" || $partner == "NULL" } {
  error "bit 0 has no driving tie and open partner to swap"
}

set net [[output_of $driver] getNet]
foreach inst [list $driver $partner] {
  $inst setDoNotTouch 0
}
$net setDoNotTouch 0
[output_of $driver] disconnect
[output_of $partner] disconnect
[output_of $partner] connect $net
puts "bit 0 moved from [[$driver getMaster] getName] [$driver getName] to [[$partner getMaster] getName] [$partner getName]"
write_db $::env(FAULTY_ODB)
